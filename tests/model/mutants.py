"""Plants one fault at a time in a copy of the model and its cases and checks that the tests catch it.

Run from the repository root: python3 tests/model/mutants.py [--keep]
Copies go to build/model/mutants/<name>; the repository itself is never changed.
"""
import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WORK = os.path.join(ROOT, "build", "model", "mutants")

# name, file, text to find, replacement, tests that must fail
MUTANTS = [
    ("cic_comb_order", "model/fixedpoint.py",
     "third_odd = wrap(third_even + second_odd, INTEGRATOR_BITS)",
     "third_odd = wrap(third_even + second_even, INTEGRATOR_BITS)",
     "tests/model/test_fixedpoint.py::test_cic_structure_equals_direct_sum"),
    ("three_multiplier_sign", "model/fixedpoint.py",
     "real = common - adc_q * (cos - sin)", "real = common - adc_q * (cos + sin)",
     "tests/model/test_fixedpoint.py::test_three_multiplier_mixer_equals_direct"),
    ("round_half_down", "model/fixedpoint.py",
     "return (value + (1 << (shift - 1))) >> shift", "return (value + (1 << (shift - 1)) - 1) >> shift",
     "tests/model/test_fixedpoint.py::test_rnd_shr_rounds_half_up"),
    ("saturation_flag_q", "model/fixedpoint.py",
     "saturated = int(feat_i != rounded_i or feat_q != rounded_q)", "saturated = int(feat_i != rounded_i)",
     "tests/model/test_fixedpoint.py::test_scale_feature_saturation_edges"),
    ("discriminator_tie", "model/fixedpoint.py",
     "    if score2 >= 0 and total >= 0:", "    if score2 > 0 and total >= 0:",
     "tests/model/test_fixedpoint.py::test_discriminator_tie_rule"),
    ("frame_parity", "model/fixedpoint.py",
     "lanes[0][7] = sum(sum(lane) for lane in lanes) & 1", "lanes[0][7] = 0",
     "tests/model/test_fixedpoint.py::test_link_frame_layout_and_parity"),
    ("frame_state_order", "model/fixedpoint.py",
     "lanes.append([(states[low] >> 1) & 1, states[low] & 1,", "lanes.append([states[low] & 1, (states[low] >> 1) & 1,",
     "tests/model/test_fixedpoint.py::test_link_frame_layout_and_parity"),
    ("histogram_sign", "model/fixedpoint.py",
     "ibin = ((feat_i + 32768) >> 10) & 63", "ibin = (feat_i >> 10) & 63",
     "tests/model/test_fixedpoint.py::test_histogram_address"),
    ("batch_layout", "model/fixedpoint.py",
     "flat_i = d_i.transpose(0, 2, 1).reshape(shots, length * tones)",
     "flat_i = d_i.reshape(shots, length * tones)",
     "tests/model/test_fixedpoint.py::test_batch_pipeline_matches_single_shots"),
    ("weight_packing", "model/bank.py",
     "(to_unsigned(real, 16) << 16) | to_unsigned(imag, 16)", "(to_unsigned(imag, 16) << 16) | to_unsigned(real, 16)",
     "tests/model/test_fixedpoint.py::test_bank_register_writes"),
    ("corrupt_coefficient", "model/train.py",
     "coefficient_fixed[qubit] = np.round(scores * scale).astype(np.int64)",
     "coefficient_fixed[qubit] = np.round(scores * scale).astype(np.int64) + np.array([0, 0, 1 << 22, 0, 0, 0])",
     "tests/model/test_float_fixed.py::test_assignments_disagree_on_at_most_a_thousandth"),
    ("float_gain", "model/floatpipe.py",
     "MIXER_GAIN = 32767.0 / (1 << MIXER_SHIFT)", "MIXER_GAIN = 1.01 * 32767.0 / (1 << MIXER_SHIFT)",
     "tests/model/test_float_fixed.py::test_features_agree_to_a_few_lsb"),
    ("expect_edited", "tests/cases/shots_l1_2p5us/expect.txt",
     "\n3 V ", "\n3 X ",
     "tests/model/test_cases.py::test_case_is_up_to_date"),
    ("adc_sample_edited", "tests/cases/trigger_positions/adc.hex",
     None, "flip sample 1100",
     "tests/model/test_cases.py::test_expectations_follow_from_the_files"),
    ("op_format", "tests/cases/spacing_violation/ops.txt",
     "0 W 000003 00000001", "0 W 00003 00000001",
     "tests/model/test_cases.py::test_case_file_format"),
    ("unit_vector_edited", "tests/cases/unit/discriminator.txt",
     "\n0 0 1 1 0 1 1 0 2 0 0 0 1 0 1 0 0 0\n", "\n0 0 1 1 0 1 1 0 1 0 0 0 1 0 1 0 0 0\n",
     "tests/model/test_cases.py::test_unit_vectors_are_up_to_date"),
    ("generator_window", "model/cases.py",
     "TRIGGER_WIDTH = 16 ", "TRIGGER_WIDTH = 17 ",
     "tests/model/test_cases.py::test_case_is_up_to_date"),
    ("unit_ddc_edited", "tests/cases/unit/ddc.txt", None, "bump 5",
     "tests/model/test_unitvec.py::test_ddc_file_through_the_integrator_comb_structure"),
    ("unit_kernel_edited", "tests/cases/unit/kernel.txt", None, "bump 6",
     "tests/model/test_unitvec.py::test_kernel_file"),
    ("unit_mixer_edited", "tests/cases/unit/mixer.txt", None, "bump 100",
     "tests/model/test_unitvec.py::test_mixer_file"),
    ("unit_table_edited", "tests/cases/unit/nco_table.txt", None, "bump 300",
     "tests/model/test_unitvec.py::test_nco_table_file"),
    ("unit_discriminator_edited", "tests/cases/unit/discriminator.txt", None, "bump 40",
     "tests/model/test_unitvec.py::test_discriminator_file"),
    ("nco_rounding", "model/fixedpoint.py",
     "cos = np.floor(32767.0 * np.cos(angle) + 0.5)", "cos = np.floor(32767.0 * np.cos(angle))",
     "tests/model/test_fixedpoint.py::test_nco_table_values"),
    ("nco_phase_origin", "model/fixedpoint.py",
     "return (np.int64(poff) + offsets * np.int64(ftw))", "return (np.int64(poff) + (offsets + 1) * np.int64(ftw))",
     "tests/model/test_fixedpoint.py::test_ddc_shot_matches_plain_integers"),
    ("nco_load_odd", "model/fixedpoint.py",
     "else FILTER_SPAN + 1) * ftw", "else FILTER_SPAN - 1) * ftw",
     "tests/model/test_fixedpoint.py::test_nco_load_phase_matches_formula"),
    ("kernel_sign", "model/fixedpoint.py",
     "real = int(np.sum(w_re.T * d_i) - np.sum(w_im.T * d_q))", "real = int(np.sum(w_re.T * d_i) + np.sum(w_im.T * d_q))",
     "tests/model/test_fixedpoint.py::test_kernel_feature_matches_plain_sum"),
    ("kernel_width", "model/fixedpoint.py",
     "if not (-(1 << 43) <= real < (1 << 43)", "if not (-(1 << 39) <= real < (1 << 39)",
     "tests/model/test_fixedpoint.py::test_kernel_extremes_fit_44_bits"),
    ("discriminator_array_rule", "model/fixedpoint.py",
     "np.where((score2 >= 0) & (total >= 0), 2,", "np.where((score2 >= 0) | (total >= 0), 2,",
     "tests/model/test_fixedpoint.py::test_discriminator_arrays_match_scalars"),
    ("trace_order", "model/fixedpoint.py",
     "for m in range(length) for t in range(NUM_TONES)]", "for t in range(NUM_TONES) for m in range(length)]",
     "tests/model/test_fixedpoint.py::test_trace_and_state_words"),
    ("lda_sign", "model/train.py",
     "first = np.concatenate([linear[1] - linear[0], [constant[1] - constant[0]]])",
     "first = np.concatenate([linear[0] - linear[1], [constant[0] - constant[1]]])",
     "tests/model/test_float_fixed.py::test_trained_discriminants_separate_levels"),
    ("margin_true_negation", "model/fixedpoint.py",
     "        return min(ones_complement(score1), ones_complement(total))", "        return min(-score1, -total)",
     "tests/model/test_margin.py::test_margin_is_the_winning_score_minus_the_best_other"),
    ("margin_array_candidate", "model/fixedpoint.py",
     "[ones_complement(total), ones_complement(score2), total]", "[ones_complement(total), score2, total]",
     "tests/model/test_margin.py::test_level_arrays_match_scalars"),
    ("coarse_unclamped", "model/fixedpoint.py",
     "return -1 if value < 0 else min(value >> MARGIN_SHIFT, COARSE_MAX)",
     "return -1 if value < 0 else value >> MARGIN_SHIFT",
     "tests/model/test_margin.py::test_coarse_margin_units_and_saturation"),
    ("zero_threshold_reached", "model/fixedpoint.py",
     "return sum(1 for threshold in thresholds if threshold and coarse >= threshold)",
     "return sum(1 for threshold in thresholds if coarse >= threshold)",
     "tests/model/test_margin.py::test_level_rules"),
    ("saturated_level", "model/fixedpoint.py",
     "return 0 if state == 3 or saturated else level", "return 0 if state == 3 else level",
     "tests/model/test_margin.py::test_level_rules"),
    ("frame_margin_order", "model/fixedpoint.py",
     "(margins[low] >> 1) & 1, margins[low] & 1,", "margins[low] & 1, (margins[low] >> 1) & 1,",
     "tests/model/test_margin.py::test_level_word_and_frame_fields"),
    ("threshold_offset", "model/bank.py",
     "return THRESHOLD_OFFSET + 4 * qubit + k - 1", "return THRESHOLD_OFFSET + 3 * qubit + k - 1",
     "tests/model/test_margin.py::test_threshold_registers"),
    ("bank_in_use_written", "model/bank.py",
     "if width is None or bank == self.active:", "if width is None:",
     "tests/model/test_margin.py::test_threshold_registers"),
    ("zero_threshold_written", "model/bank.py",
     "if skip_zero and value == 0:", "if skip_zero and value == 1:",
     "tests/model/test_margin.py::test_bank_threshold_writes"),
    ("training_percentile", "model/train.py",
     "THRESHOLD_PERCENTILES = (50, 75, 90)", "THRESHOLD_PERCENTILES = (50, 75, 95)",
     "tests/model/test_margin.py::test_training_thresholds_are_percentiles_of_misassigned_shots"),
    ("float_margin_sign", "model/floatpipe.py",
     "y = np.select([state == 0, state == 1], [-total, -score2], total)",
     "y = np.select([state == 0, state == 1], [-total, score2], total)",
     "tests/model/test_margin.py::test_float_levels_follow_the_same_rule"),
    ("float_saturation_edge", "model/floatpipe.py",
     "limit_low, limit_high = -32768.5, 32767.5", "limit_low, limit_high = -32768.5, 32768.5",
     "tests/model/test_margin.py::test_float_saturation_edge"),
    ("levels_of_x_shots", "model/cases.py",
     'if shot.cls in ("I", "N") or shot.levels is None:', 'if shot.cls in ("I", "N", "X") or shot.levels is None:',
     "tests/model/test_cases.py::test_case_is_up_to_date"),
    ("thresholds_after_swap", "model/cases.py",
     "self.ops[self.threshold_slot:self.threshold_slot] = writes", "self.ops[len(self.ops):] = writes",
     "tests/model/test_cases.py::test_case_is_up_to_date"),
    ("expect_levels_edited", "tests/cases/shots_l64_2p5us/expect.txt",
     " 11569 0a4b\n", " 11569 0a4a\n",
     "tests/model/test_cases.py::test_expectations_follow_from_the_files"),
    ("thresholds_listed_wrong", "tests/cases/shots_l64_2p5us/case.txt",
     "bank1_thresholds = 83 128", "bank1_thresholds = 84 128",
     "tests/model/test_cases.py::test_thresholds_listed_as_written"),
    ("thresholds_not_listed", "tests/cases/shots_l64_2p5us/case.txt",
     "bank1_thresholds = ", "bank1_threshold = ",
     "tests/model/test_cases.py::test_valid_shots_reach_every_level"),
    ("unit_margin_edited", "tests/cases/unit/margin.txt", None, "bump 30",
     "tests/model/test_unitvec.py::test_margin_file"),
    ("unit_discriminator_level_edited", "tests/cases/unit/discriminator.txt", None, "bump 450",
     "tests/model/test_unitvec.py::test_discriminator_file"),
    ("unit_margin_tie_lost", "tests/cases/unit/margin.txt",
     "\n1 0 -1 0 17 90 255 0 0 0\n", "\n1 5 -6 0 17 90 255 5 0 0\n",
     "tests/model/test_unitvec.py::test_margin_boundaries_in_both_files"),
    ("stale_case", "tests/cases", None, "duplicate",
     "tests/model/test_cases.py::test_no_stale_cases"),
    ("cases_missing", "tests/cases", None, "remove",
     "tests/model/test_cases.py::test_cases_are_committed"),
]


def plant(copy, path, find, replace):
    target = os.path.join(copy, path)
    if replace == "duplicate":
        shutil.copytree(os.path.join(target, "shots_l1_2p5us"), os.path.join(target, "shots_l1_old"))
        return
    if replace == "remove":
        shutil.rmtree(target)
        os.makedirs(target)
        return
    with open(target) as handle:
        text = handle.read()
    if find is None and replace.startswith("bump"):
        # add one to the last number of a line (line numbers count from 1)
        lines = text.split("\n")
        index = int(replace.split()[1]) - 1
        fields = lines[index].split()
        fields[-1] = str(int(fields[-1]) + 1)
        lines[index] = " ".join(fields)
        text = "\n".join(lines)
    elif find is None:
        lines = text.split("\n")
        index = int(replace.split()[-1]) + 1
        lines[index] = f"{int(lines[index], 16) ^ 0x800:07x}"
        text = "\n".join(lines)
    else:
        if text.count(find) < 1:
            raise SystemExit(f"mutant text not found in {path}: {find!r}")
        text = text.replace(find, replace, 1)
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="check that every model test catches its planted fault")
    parser.add_argument("--keep", action="store_true")
    parser.add_argument("--only")
    args = parser.parse_args()
    missed = []
    tried = 0
    for name, path, find, replace, test in MUTANTS:
        if args.only and name != args.only:
            continue
        tried += 1
        copy = os.path.join(WORK, name)
        shutil.rmtree(copy, ignore_errors=True)
        os.makedirs(copy)
        for part in ("model", "tests"):
            shutil.copytree(os.path.join(ROOT, part), os.path.join(copy, part),
                            ignore=shutil.ignore_patterns("__pycache__"))
        plant(copy, path, find, replace)
        result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-x", "-p", "no:cacheprovider", test],
                                cwd=copy, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        caught = result.returncode == 1
        print(f"{name:24s} {'caught' if caught else 'MISSED'} by {test}")
        if not caught:
            missed.append(name)
            print(result.stdout[-2000:])
        if not args.keep:
            shutil.rmtree(copy, ignore_errors=True)
    print(f"{tried - len(missed)} caught, {len(missed)} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
