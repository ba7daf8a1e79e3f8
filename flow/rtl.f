+incdir+rtl/top
rtl/qrd_pkg.sv
rtl/shot/shot_pkg.sv
rtl/dsp/nco_table_pkg.sv
rtl/capture/capture_pkg.sv
rtl/dsp/dsp_units_pkg.sv
rtl/host/host_pkg.sv
rtl/cdc/cdc_sync.sv
rtl/cdc/cdc_gray_counter.sv
rtl/cdc/cdc_toggle_tx.sv
rtl/cdc/cdc_toggle_rx.sv
rtl/cdc/cdc_handshake_tx.sv
rtl/cdc/cdc_handshake_rx.sv
rtl/capture/adc_capture.sv
rtl/capture/adc_spi.sv
rtl/capture/clock_monitor.sv
rtl/dsp/nco_sincos.sv
rtl/dsp/cic_decimator.sv
rtl/dsp/ddc_tone.sv
rtl/dsp/kernel_multiplier.sv
rtl/dsp/kernel_integrator.sv
rtl/dsp/margin_compare.sv
rtl/dsp/discriminator.sv
rtl/dsp/dp16kd_cell.sv
rtl/dsp/histogram.sv
rtl/dsp/histogram_array.sv
rtl/dsp/snapshot.sv
rtl/dsp/bulk_reader.sv
rtl/dsp/dsp_units_regs.sv
rtl/shot/dsp_shot_sequencer.sv
rtl/shot/shot_record.sv
rtl/shot/shot_control.sv
rtl/shot/sequencer_link.sv
rtl/regs/register_core.sv
rtl/regs/settings_dsp.sv
rtl/regs/settings_sys.sv
rtl/core/readout_core.sv
rtl/trace/trace_ram.sv
rtl/trace/trace_staging.sv
rtl/trace/trace_sdram.sv
rtl/trace/trace_host.sv
rtl/trace/trace_unit.sv
rtl/host/jtag_bridge.sv
rtl/host/flash_controller.sv
rtl/host/frame_fifo.sv
rtl/host/rgmii_rx.sv
rtl/host/mac_tx.sv
rtl/host/feature_packetizer.sv
rtl/host/host_registers.sv
rtl/host/host_engine.sv
rtl/host/host_front_end.sv
rtl/host/bus_fabric.sv
rtl/host/bus_error_slave.sv
rtl/host/bulk_refuse.sv
rtl/host/rgmii_io.sv
rtl/top/level_sync.sv
rtl/top/reset_sync.sv
rtl/top/phase_trainer.sv
rtl/top/clock_reset.sv
rtl/top/qrd_top.sv
rtl/top/qrd_recovery.sv
