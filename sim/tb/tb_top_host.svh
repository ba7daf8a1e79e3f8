// PHY management and the JTAG maintenance master for tb_top, included in its module

`ifndef QRD_NETLIST
  // PHY management pins, with the board's pull-up on MDIO
  localparam logic [4:0] PHY_ADDRESS = 5'd1;

  wire phy_model_intn;

  pullup mdio_pullup (phy_mdio);

  mdio_phy_model #(.ADDRESS(PHY_ADDRESS)) phy_management (
    .mdc            (phy_mdc),
    .mdio           (phy_mdio),
    .resetn         (phy_resetn),
    .station_drives (dut.phy_mdio_enable),
    .intn           (phy_model_intn)
  );

  always @(phy_model_intn) phy_intn = phy_model_intn;

  // Before the PLL locks, the image's flops hold their initial values, which a random-initial run
  // makes arbitrary, so the PHY model looks at MDC and MDIO only once ctl is out of reset
  initial begin
    wait (dut.pll_locked === 1'b1);
    wait (`TB_RST_CTL === 1'b0);
    phy_management.armed = 1'b1;
  end

  // JTAG host on the TAP of the JTAGG model
  jtag_host jtag ();

  // PHY reset: every fall of phy_resetn must follow an accepted PHY_CONTROL write with bit 31, and
  // the release counts from that write or from the PLL lock
  real phy_pulse_landing_ps = -1.0;
  real phy_pulse_accepted_ps [$];
  real phy_reset_reference_ps = 0.0;
  real phy_reset_fall_ps [$];

  always @(posedge dut.pll_locked) phy_reset_reference_ps = real'($time);

  initial begin
    logic landed_before = 1'b0;
    forever begin
      @(posedge ctl_clk);
      #1;
      if (dut.slave_valid[1] && dut.slave_write && dut.slave_addr == 24'h000043 && dut.slave_wdata[31] && !landed_before)
        phy_pulse_landing_ps = real'($time) - 1.0;
      landed_before = dut.slave_valid[1] && !dut.slave_ready[1];
      if (dut.slave_ready[1] && phy_pulse_landing_ps >= 0.0) begin
        if (!dut.slave_error[1]) begin
          phy_pulse_accepted_ps.push_back(phy_pulse_landing_ps);
          phy_reset_reference_ps = phy_pulse_landing_ps;
        end
        phy_pulse_landing_ps = -1.0;
      end
    end
  end

  always @(negedge phy_resetn)
    if (dut.pll_locked === 1'b1) begin
      phy_reset_fall_ps.push_back(real'($time));
      $display("[%0t ps] TB: phy_resetn falls", $time);
    end

  task automatic check_phy_resets();
    foreach (phy_reset_fall_ps[k]) begin
      bit follows = 1'b0;
      foreach (phy_pulse_accepted_ps[a])
        if (phy_reset_fall_ps[k] > phy_pulse_accepted_ps[a] &&
            phy_reset_fall_ps[k] <= phy_pulse_accepted_ps[a] + 4.0 * 20000.0) follows = 1'b1;
      if (!follows)
        fail($sformatf("phy_resetn fell at %0.1f ns without an accepted PHY_CONTROL[31] write just before",
                       phy_reset_fall_ps[k] / 1000.0));
    end
    if (phy_reset_fall_ps.size() != config_int("phy_reset_falls", 0))
      fail($sformatf("phy_resetn fell %0d times, expected %0d", phy_reset_fall_ps.size(),
                     config_int("phy_reset_falls", 0)));
  endtask

  // Waits for the release and checks its time against the last start of the count
  task automatic phy_wait_reset(input int cycles);
    real released;
    if (phy_resetn !== 1'b1) @(posedge phy_resetn);
    released = real'($time);
    $display("[%0t ps] TB: phy_resetn released %0.2f ctl cycles after the last start of its count", $time,
             (released - phy_reset_reference_ps) / 20000.0);
    if (released - phy_reset_reference_ps < (real'(cycles) - 0.5) * 20000.0 ||
        released - phy_reset_reference_ps > (real'(cycles) + 3.0) * 20000.0)
      fail($sformatf("phy_resetn released %0.2f ctl cycles after the start of its count, expected %0d",
                     (released - phy_reset_reference_ps) / 20000.0, cycles));
  endtask

  // Polls PHY_CONTROL until the MDIO transaction has ended
  task automatic mdio_wait();
    bit          error;
    logic [31:0] rdata;
    for (int polls = 0; polls < 200; polls++) begin
      bus_access(1'b0, 24'h000043, '0, error, rdata);
      if (error) fail("PHY_CONTROL read got an error");
      if (!rdata[30]) return;
    end
    fail("MDIO transaction still running after 200 polls");
  endtask

  // JTAG accesses of the ops (JW, JWE, JR) and of the events
  bit jtag_ready = 1'b0;

  task automatic jtag_access(input bit write, input logic [23:0] address, input logic [31:0] data,
                             output bit error, output logic [31:0] rdata);
    bit done;
    if (!jtag_ready) begin
      jtag.select_er1();
      jtag_ready = 1'b1;
    end
    jtag.access(write, address, data, done, error, rdata);
    if (!done) fail($sformatf("JTAG %0s 0x%06h never done", write ? "write" : "read", address));
  endtask

  // Fabric priority: a JTAG request waits for at most one Ethernet access, the one running when it
  // came or one granted in the same cycle, and is never granted while the Ethernet master requests.
  // Each grant shows as a rise of the fabric's busy flop with its owner, one cycle after the grant.
  int  jtag_grants = 0;
  int  jtag_grants_behind_ethernet = 0;
  int  jtag_wait_ethernet = 0;
  int  jtag_wait_most = 0;
  bit  jtag_pending = 1'b0;
  int  jtag_ties = 0;

  initial begin
    bit busy_before = 1'b0;
    bit ethernet_requested = 1'b0;
    bit both_requested = 1'b0;
    forever begin
      @(posedge ctl_clk);
      #1;
      if (`TB_RST_CTL) begin
        jtag_pending = 1'b0;
        busy_before = 1'b0;
        both_requested = 1'b0;
        continue;
      end
      if (dut.fabric.busy && !busy_before) begin
        if (both_requested) jtag_ties++;
        if (dut.fabric.owner[0] && jtag_pending) jtag_wait_ethernet++;
        if (dut.fabric.owner[1]) begin
          if (ethernet_requested) fail("the fabric granted JTAG while the Ethernet master requested");
          jtag_grants++;
          if (jtag_wait_ethernet > 0) jtag_grants_behind_ethernet++;
          if (jtag_wait_ethernet > jtag_wait_most) jtag_wait_most = jtag_wait_ethernet;
          if (jtag_wait_ethernet > 1)
            fail($sformatf("a JTAG request waited for %0d Ethernet accesses", jtag_wait_ethernet));
          jtag_pending = 1'b0;
        end
      end
      if (dut.master_valid[1] && !dut.master_ready[1] && !jtag_pending && !(dut.fabric.busy && dut.fabric.owner[1])) begin
        jtag_pending = 1'b1;
        jtag_wait_ethernet = dut.fabric.busy && dut.fabric.owner[0];
      end
      busy_before = dut.fabric.busy;
      ethernet_requested = dut.master_valid[0] && !dut.master_ready[0];
      both_requested = ethernet_requested && dut.master_valid[1] && !dut.master_ready[1];
    end
  end

`ifndef QRD_HOST_BUS_PORT
  // Ethernet reads of known registers in one request while JTAG accesses run beside it
  task automatic jtag_beside_ethernet(input int count);
    logic [63:0]  ops [$];
    logic [63:0]  results [$];
    byte unsigned response [$];
    logic [23:0]  addresses [4] = '{24'h000000, 24'h000040, 24'h000041, 24'h000042};
    logic [31:0]  values [4];
    logic [15:0]  number = host.sequence_number;
    logic [15:0]  kept;
    bit           ok;
    bit           error;
    logic [31:0]  rdata;
    int           accesses = 0;
    int           behind = jtag_grants_behind_ethernet;
    values = '{32'h51524401, {host.board_port, host.board_mac[47:32]}, host.board_mac[31:0], host.board_ip};
    for (int k = 0; k < count; k++) ops.push_back({1'b0, 7'b0, addresses[k % 4], 32'h0});
    void'(host.send_request(8'h01, number, ops));
    host.sequence_number++;
    // each JTAG request is updated as an Ethernet read of ID lands, so it comes while that read runs
    // (the register core answers in 3 cycles, the host front end in 2)
    if (!jtag_ready) begin
      jtag.select_er1();
      jtag_ready = 1'b1;
    end
    while (host.response_length.size() == 0 && accesses < 40) begin
      logic [63:0] captured;
      bit          done;
      jtag.scan(jtag.request_word(1'b1, 1'b0, 24'h000005, '0), captured, 1'b1);
      jtag.park_in_update();
      for (int cycles = 0; cycles < 20000; cycles++) begin
        @(posedge ctl_clk);
        #1;
        if ((dut.fabric.current[0] && dut.slave_addr == 24'h000000) || host.response_length.size() != 0) break;
      end
      jtag.update_now();
      jtag.response(done, error, rdata);
      if (!done || error || rdata != 32'd125000)
        fail($sformatf("JTAG read of PATTERN_INTERVAL: done %0b error %0b data %0d", done, error, rdata));
      accesses++;
    end
    host.take_response(8'h01, number, host.RESPONSE_TIMEOUT_PS, response, ok);
    if (!ok) fail("no response to the Ethernet request beside JTAG");
    else begin
      host.parse_results(response, count, results, kept);
      foreach (results[k])
        if (results[k] != {8'd0, addresses[k % 4], values[k % 4]})
          fail($sformatf("Ethernet read %0d beside JTAG: %016h", k, results[k]));
    end
    $display("[%0t ps] TB: %0d JTAG accesses beside %0d Ethernet reads, %0d of them behind an Ethernet access, at most %0d Ethernet accesses waited",
             $time, accesses, count, jtag_grants_behind_ethernet - behind, jtag_wait_most);
    if (jtag_grants_behind_ethernet == behind) fail("no JTAG access waited behind an Ethernet access");
  endtask

  // JTAG requests updated 0 to TIE_OFFSETS - 1 ctl cycles after the fabric takes an Ethernet read of
  // ID, beside Ethernet requests of `count` reads. One offset makes the JTAG request rise in the
  // cycle of the next Ethernet access, a tie that only the fabric's priority decides.
  localparam int TIE_OFFSETS = 12;

  task automatic jtag_tie_ethernet(input int count);
    logic [63:0] ops [$];
    logic [23:0] addresses [4] = '{24'h000000, 24'h000040, 24'h000041, 24'h000042};
    logic [31:0] values [4];
    int          ties = jtag_ties;
    int          offset = 0;
    int          requests = 0;
    values = '{32'h51524401, {host.board_port, host.board_mac[47:32]}, host.board_mac[31:0], host.board_ip};
    for (int k = 0; k < count; k++) ops.push_back({1'b0, 7'b0, addresses[k % 4], 32'h0});
    if (!jtag_ready) begin
      jtag.select_er1();
      jtag_ready = 1'b1;
    end
    while (offset < TIE_OFFSETS && requests < 2 * TIE_OFFSETS) begin
      byte unsigned response [$];
      logic [63:0]  results [$];
      logic [15:0]  number = host.sequence_number;
      logic [15:0]  kept;
      bit           ok;
      void'(host.send_request(8'h01, number, ops));
      host.sequence_number++;
      requests++;
      while (host.response_length.size() == 0 && offset < TIE_OFFSETS) begin
        logic [63:0] captured;
        bit          seen = 1'b0;
        bit          done;
        bit          error;
        logic [31:0] rdata;
        jtag.scan(jtag.request_word(1'b1, 1'b0, 24'h000005, '0), captured, 1'b1);
        jtag.park_in_update();
        for (int cycles = 0; cycles < 20000 && !seen && host.response_length.size() == 0; cycles++) begin
          @(posedge ctl_clk);
          #1;
          seen = !dut.fabric.busy && dut.fabric.current[0] && dut.slave_addr == 24'h000000;
        end
        if (seen) begin
          repeat (offset) @(posedge ctl_clk);
          offset++;
        end
        jtag.update_now();
        jtag.response(done, error, rdata);
        if (!done || error || rdata != 32'd125000)
          fail($sformatf("JTAG read of PATTERN_INTERVAL: done %0b error %0b data %0d", done, error, rdata));
      end
      host.take_response(8'h01, number, host.RESPONSE_TIMEOUT_PS, response, ok);
      if (!ok) fail("no response to an Ethernet request beside JTAG");
      else begin
        host.parse_results(response, count, results, kept);
        foreach (results[k])
          if (results[k] != {8'd0, addresses[k % 4], values[k % 4]})
            fail($sformatf("Ethernet read %0d beside JTAG: %016h", k, results[k]));
      end
    end
    $display("[%0t ps] TB: %0d JTAG requests at offsets 0 to %0d beside %0d Ethernet requests, %0d ties with an Ethernet access",
             $time, offset, offset - 1, requests, jtag_ties - ties);
    if (offset < TIE_OFFSETS) fail($sformatf("only %0d of %0d JTAG offsets met an Ethernet read of ID", offset, TIE_OFFSETS));
    if (jtag_ties == ties) fail("no JTAG request met an Ethernet request in the same cycle");
  endtask

  // A JTAG write of RESET_CONTROL[2] completes before the reset it starts
  task automatic jtag_reset_ctl();
    bit          error;
    logic [31:0] rdata;
    int          pulses = ctl_reset_pulses;
    drain_flight();
    jtag_access(1'b1, 24'h000004, 32'h4, error, rdata);
    if (error) fail("JTAG write of RESET_CONTROL[2] got an error");
    wait (ctl_reset_pulses == pulses + 1 && !`TB_RST_CTL);
    jtag_access(1'b0, 24'h000000, '0, error, rdata);
    if (error || rdata != 32'h51524401) fail($sformatf("JTAG read of ID after the ctl reset: error %0b data 0x%08h", error, rdata));
    ethernet_access(1'b0, 24'h000000, '0, error, rdata);
    if (error || rdata != 32'h51524401) fail("Ethernet read of ID after the JTAG ctl reset failed");
  endtask

  // A JTAG write of RESET_CONTROL[2] lands among the 16 TRACE_FIRST writes (values 1 to 16) of one
  // Ethernet request, whose response the reset loses. The repeat of the request gets the kept
  // response: status 0 up to the reset and 2 after it, and nothing runs twice, so TRACE_FIRST
  // (which no reset changes) keeps the value of the last write that completed.
  task automatic jtag_reset_in_request();
    logic [63:0] ops [$];
    logic [63:0] results [$];
    logic [63:0] captured;
    logic [15:0] number;
    logic [15:0] kept;
    bit          ok;
    bit          done;
    bit          error;
    logic [31:0] rdata;
    int          completed = 0;
    int          pulses = ctl_reset_pulses;
    if (!jtag_ready) begin
      jtag.select_er1();
      jtag_ready = 1'b1;
    end
    drain_flight();
    jtag.scan(jtag.request_word(1'b1, 1'b1, 24'h000004, 32'h4), captured, 1'b1);
    jtag.park_in_update();
    for (int k = 1; k <= 16; k++) ops.push_back({1'b1, 7'b0, 24'h000021, 32'(k)});
    number = host.sequence_number;
    void'(host.send_request(8'h01, number, ops));
    host.sequence_number++;
    for (int cycles = 0; cycles < 20000; cycles++) begin
      @(posedge ctl_clk);
      #1;
      if (dut.slave_valid[0] && dut.slave_addr == 24'h000021 && dut.slave_wdata == 32'd4) break;
    end
    jtag.update_now();
    wait (ctl_reset_pulses == pulses + 1 && !`TB_RST_CTL);
    jtag.response(done, error, rdata);
    if (!done || error) fail($sformatf("JTAG RESET_CONTROL[2] write among Ethernet writes: done %0b error %0b", done, error));
    for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
      host.registers(ops, results, ok, kept, int'(number), 1'b0);
      if (!ok || results.size() != 16) continue;
      completed = 0;
      while (completed < 16 && results[completed][63:56] == 8'd0) completed++;
      for (int k = completed; k < 16; k++)
        if (results[k][63:56] != 8'd2) fail($sformatf("entry %0d of the request cut by the JTAG ctl reset: %016h", k, results[k]));
    end
    ethernet_access(1'b0, 24'h000021, '0, error, rdata);
    $display("[%0t ps] TB: JTAG ctl reset after %0d of 16 Ethernet writes, TRACE_FIRST reads %0d after two repeats", $time,
             completed, rdata);
    if (completed < 4 || completed > 15) fail($sformatf("%0d of 16 writes completed before the JTAG ctl reset", completed));
    if (error || rdata != 32'(completed)) fail($sformatf("TRACE_FIRST reads %0d, expected %0d", rdata, completed));
  endtask

  // A JTAG read of ID is taken by the fabric in the cycle in which an Ethernet RESET_CONTROL[2]
  // write is answered, so rst_ctl cuts it. TCK waits in Update-DR and rises as the write lands at
  // the register core, which puts the JTAG request on the bus three cycles later, while the write
  // is still running. The request then shows done with an error, and sent again it completes.
  task automatic jtag_cut_by_reset();
    bit          error;
    bit          done;
    logic [31:0] rdata;
    logic [63:0] captured;
    real         write_start;
    bit          in_flight;
    if (!jtag_ready) begin
      jtag.select_er1();
      jtag_ready = 1'b1;
    end
    drain_flight();
    jtag.scan(jtag.request_word(1'b1, 1'b0, 24'h000000, '0), captured, 1'b1);
    jtag.park_in_update();
    send_at({1'b1, 7'b0, 24'h000004, 32'h4}, real'($time), write_start);
    forever begin
      @(posedge ctl_clk);
      #1;
      if (dut.slave_valid[0] && dut.slave_write && dut.slave_addr == 24'h000004 && dut.slave_wdata[2]) break;
    end
    jtag.update_now();
    if (!`TB_RST_CTL) @(posedge `TB_RST_CTL);
    in_flight = dut.master_valid[1] === 1'b1;
    $display("[%0t ps] TB: JTAG bus request %0s when rst_ctl asserted", $time, in_flight ? "in flight" : "idle");
    if (!in_flight) fail("the JTAG access was not in flight when rst_ctl asserted");
    @(negedge `TB_RST_CTL);
    jtag.response(done, error, rdata, 5);
    if (!done || !error) fail($sformatf("the JTAG access cut by rst_ctl: done %0b error %0b", done, error));
    jtag_access(1'b0, 24'h000000, '0, error, rdata);
    if (error || rdata != 32'h51524401) fail($sformatf("JTAG read of ID sent again: error %0b data 0x%08h", error, rdata));
    else $display("[%0t ps] TB: JTAG access cut by rst_ctl showed done with an error, sent again it completed", $time);
  endtask

  // A JTAG read sent, and sent again after three scans without done, while the oscillator is
  // stopped (EV relock just before): once ctl_clk runs, the read runs once and shows its own data.
  task automatic jtag_resend_in_outage();
    bit          error;
    bit          done;
    logic [31:0] rdata;
    logic [63:0] captured;
    int          grants;
    if (!jtag_ready) begin
      jtag.select_er1();
      jtag_ready = 1'b1;
    end
    wait (`TB_RST_CTL);
    grants = jtag_grants;
    jtag.scan(jtag.request_word(1'b1, 1'b0, 24'h000042, '0), captured);
    jtag.response(done, error, rdata, 3);
    if (done) fail("JTAG read done while ctl_clk is stopped");
    jtag.scan(jtag.request_word(1'b1, 1'b0, 24'h000042, '0), captured);
    if (!`TB_RST_CTL) fail("the oscillator came back before the JTAG read was sent again");
    wait (!`TB_RST_CTL);
    jtag.response(done, error, rdata, 10);
    $display("[%0t ps] TB: JTAG read sent twice in the outage: done %0b error %0b data 0x%08h, %0d accesses", $time,
             done, error, rdata, jtag_grants - grants);
    if (!done || error || rdata != host.board_ip)
      fail($sformatf("JTAG read of IP_ADDRESS sent twice in the outage: done %0b error %0b data 0x%08h", done, error,
                     rdata));
    if (jtag_grants != grants + 1)
      fail($sformatf("%0d JTAG accesses after the outage, expected 1", jtag_grants - grants));
  endtask

  // A JTAG request updated while rst_ctl is asserted runs once the reset has ended
  task automatic jtag_update_in_reset();
    bit          error;
    bit          done;
    logic [31:0] rdata;
    logic [63:0] captured;
    real         write_start;
    real         reset_end;
    if (!jtag_ready) begin
      jtag.select_er1();
      jtag_ready = 1'b1;
    end
    drain_flight();
    jtag.scan(jtag.request_word(1'b1, 1'b0, 24'h000042, '0), captured, 1'b1);
    send_at({1'b1, 7'b0, 24'h000004, 32'h4}, real'($time), write_start);
    if (!`TB_RST_CTL) @(posedge `TB_RST_CTL);
    jtag.update_at(real'($time) + 300000.0);
    if (dut.master_valid[1] === 1'b1) fail("JTAG bus request during rst_ctl");
    @(negedge `TB_RST_CTL);
    reset_end = real'($time);
    jtag.response(done, error, rdata, 5);
    if (!done || error || rdata != host.board_ip)
      fail($sformatf("JTAG request updated in the ctl reset: done %0b error %0b data 0x%08h", done, error, rdata));
    else $display("[%0t ps] TB: JTAG request updated in the ctl reset completed after it", $time);
  endtask
`endif

  task automatic host_event(input string name, input string argument);
    bit          error;
    logic [31:0] rdata;
    $display("[%0t ps] TB: %s %s at stream sample %0d", $time, name, argument, stream_index);
    case (name)
      "phy_wait_reset": phy_wait_reset(argument.atoi());
      "phy_interrupt":  phy_management.raise(16'(argument.atohex()));
      "phy_register": begin
        int          index;
        logic [15:0] value;
        if ($sscanf(argument, "%d:%h", index, value) != 2) fail({"bad phy_register argument ", argument});
        else if (phy_management.registers[index] != value)
          fail($sformatf("PHY register %0d holds 0x%04h, expected 0x%04h", index, phy_management.registers[index],
                         value));
      end
      "mdio_wait": mdio_wait();
`ifndef QRD_HOST_BUS_PORT
      "jtag_beside_ethernet": jtag_beside_ethernet(argument.atoi());
      "jtag_tie_ethernet":    jtag_tie_ethernet(argument.atoi());
      "jtag_reset_ctl":       jtag_reset_ctl();
      "jtag_reset_in_request": jtag_reset_in_request();
      "jtag_cut_by_reset":    jtag_cut_by_reset();
      "jtag_update_in_reset": jtag_update_in_reset();
      "jtag_resend_in_outage": jtag_resend_in_outage();
`endif
      default: fail({"unknown host event ", name});
    endcase
  endtask
`else
  task automatic check_phy_resets();
  endtask

  task automatic jtag_access(input bit write, input logic [23:0] address, input logic [31:0] data,
                             output bit error, output logic [31:0] rdata);
    error = 1'b1;
    rdata = '0;
    fail("JTAG access in a netlist build");
  endtask

  task automatic host_event(input string name, input string argument);
    fail({"host event ", name, " in a netlist build"});
  endtask
`endif

  function automatic bit is_host_event(input string name);
    return name.len() > 4 && (name.substr(0, 3) == "phy_" || name.substr(0, 4) == "mdio_" ||
                              name.substr(0, 4) == "jtag_");
  endfunction
