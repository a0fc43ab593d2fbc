"""Unit tests of the hand-off view rules (scripts/view_rules.py) and of the
model finisher (scripts/finish_model.py) on small written inputs. Each rule
is seen to pass on a good input and to fail on a bad one."""
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts")
sys.path.insert(0, SCRIPTS)
import view_rules  # noqa: E402

GOOD_SDC = """# hand-off constraints
current_design top
create_clock -name clk -period 909.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 10.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r$_DFF_P_/CLK}] [get_ports {a}]
set_max_delay -ignore_clock_latency\\
    -from [get_ports {rst_n}]\\
    -to [list [get_pins {s[0]$_DFF_P_/D}]\\
           [get_pins {s[1]$_DFF_P_/D}]] 909.000000
set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {ram/ram}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} [get_ports {a}]
"""


def model(pins, name="top_lib"):
    """A model in the layout that write_timing_model writes."""
    lines = [f"library ({name}) {{", "  time_unit : \"1ps\";", "  nom_voltage : 0.63;",
             "  lu_table_template(template_1) {", "    variable_1 : total_output_net_capacitance;",
             '    index_1("1.44000,  92.16000");', "  }", "  cell (top) {"]
    for pin, direction, extra, arcs in pins:
        lines.append(f'    pin("{pin}") {{')
        lines.append(f"      direction : {direction};")
        lines.extend(f"      {line}" for line in extra)
        lines.append("      capacitance : 1.0000;")
        for related, kind, values in arcs:
            lines += ["      timing() {", f'        related_pin : "{related}";', f"        timing_type : {kind};"]
            if kind == "rising_edge":
                lines += ["        cell_rise(template_1) {", '          index_1("1.44000,  92.16000");',
                          f'          values("{values}");', "        }"]
            else:
                lines += ["        rise_constraint(scalar) {", f'          values("{values}");', "        }"]
            lines.append("      }")
        lines.append("    }")
    lines += ["  }", "}", ""]
    return "\n".join(lines)


def good_pins(limits=True, reset_arc=False, scan_en_setup=True):
    transition = ["max_transition : 14.1;"] if limits else []
    capacitance = ["max_capacitance : 91.00;"] if limits else []
    scan_en = [("clk", "hold_rising", "10.0")] + ([("clk", "setup_rising", "100.0")] if scan_en_setup else [])
    return [
        ("clk", "input", transition + ["clock : true;"], []),
        ("rst_n", "input", transition, [("clk", "setup_rising", "-5.0")] if reset_arc else []),
        ("scan_en", "input", transition, scan_en),
        ("scan_in[0]", "input", transition, [("clk", "setup_rising", "20.0"), ("clk", "hold_rising", "5.0")]),
        ("scan_out[0]", "output", capacitance, [("clk", "rising_edge", "100.0,120.0")]),
    ]


class Folder(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def write(self, name, text):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as stream:
            stream.write(text)
        return path


class HandoffSdc(Folder):
    def misses(self, text):
        return view_rules.check_sdc(self.write("x.sdc", text))[0]

    def test_good_file_passes(self):
        self.assertEqual(self.misses(GOOD_SDC), [])

    def test_source_of_a_file_fails(self):
        misses = self.misses(GOOD_SDC + "source /opt/signoff/sdc.tcl\n")
        self.assertTrue(any("command source" in miss for miss in misses), misses)

    def test_read_sdc_fails(self):
        misses = self.misses(GOOD_SDC + "read_sdc other.sdc\n")
        self.assertTrue(any("command read_sdc" in miss for miss in misses), misses)

    def test_getter_outside_the_set_fails(self):
        misses = self.misses(GOOD_SDC + "set_load 1 [open budget.txt]\n")
        self.assertTrue(any("command open" in miss for miss in misses), misses)

    def test_variable_fails(self):
        misses = self.misses(GOOD_SDC + "set_input_delay {*}$outside -max 3 [get_ports {b}]\n")
        self.assertTrue(any("variable" in miss for miss in misses), misses)

    def test_clock_without_reference_pin_fails(self):
        text = GOOD_SDC.replace("-reference_pin [get_pins {r$_DFF_P_/CLK}] ", "")
        misses = self.misses(text)
        self.assertTrue(any("reference pin" in miss for miss in misses), misses)


class TimingModel(Folder):
    def misses(self, pins, scan):
        return view_rules.check_model(self.write("m.lib", model(pins)), "top", ["rst_n"], scan)[0]

    def test_good_model_passes(self):
        self.assertEqual(self.misses(good_pins(), True), [])

    def test_missing_limits_fail(self):
        misses = self.misses(good_pins(limits=False), False)
        self.assertTrue(any("max_transition" in miss for miss in misses), misses)
        self.assertTrue(any("max_capacitance" in miss for miss in misses), misses)

    def test_arc_on_reset_fails(self):
        misses = self.misses(good_pins(reset_arc=True), False)
        self.assertTrue(any("asynchronous input rst_n has timing arcs" in miss for miss in misses), misses)

    def test_missing_scan_enable_arc_fails(self):
        misses = self.misses(good_pins(scan_en_setup=False), True)
        self.assertTrue(any("scan_en has no setup_rising" in miss for miss in misses), misses)


class FinishModel(Folder):
    LEAKAGE = "# leakage\nleakage_w 2.5367e-03\nstandard_cells_w 8.77e-05\nmacros_w 2.4491e-03\n"

    def run_finish(self, limits_text, leakage_text=LEAKAGE):
        sharp = good_pins(limits=False, reset_arc=True)
        limit = [(pin, direction, extra, [(r, k, "30.0" if (pin, k) == ("scan_in[0]", "setup_rising") else v)
                                          for r, k, v in arcs]) for pin, direction, extra, arcs in sharp]
        for name, pins in (("sharp.lib", sharp), ("limit.lib", limit)):
            self.write(name, model(pins).replace('pin("scan_out[0]")', 'pin("VDD") {\n      direction : input;\n    }\n'
                                                 '    pin("VSS") {\n      direction : input;\n    }\n'
                                                 '    pin("scan_out[0]")'))
        limits = self.write("limits.txt", limits_text)
        leakage = self.write("leakage.txt", leakage_text)
        out = os.path.join(self.folder.name, "out.lib")
        result = subprocess.run(
            [sys.executable, os.path.join(SCRIPTS, "finish_model.py"),
             "--limit-model", os.path.join(self.folder.name, "limit.lib"),
             "--sharp-model", os.path.join(self.folder.name, "sharp.lib"),
             "--limits", limits, "--asynchronous", "rst_n", "--leakage", leakage, "--out", out,
             "--report", os.path.join(self.folder.name, "report.txt")],
            capture_output=True, text=True)
        return result, out

    LIMITS = ("input clk 28.86 320.00\ninput rst_n 15.74 320.00\ninput scan_en 14.01 320.00\n"
              "input scan_in[0] 11.20 none\noutput scan_out[0] 92.16 0.184\n")

    def test_limits_and_merge(self):
        result, out = self.run_finish(self.LIMITS)
        self.assertEqual(result.returncode, 0, result.stderr)
        text = open(out).read()
        self.assertIn("max_transition : 28.9;", text)
        self.assertIn("max_transition : 11.2;", text)
        self.assertIn("max_capacitance : 91.97;", text)
        self.assertIn('pg_pin("VDD")', text)
        self.assertIn("voltage_map (VDD, 0.63);", text)
        # The setup of scan_in[0] is the larger of 20 (0 ps) and 30 (limit).
        self.assertIn('values("30.00000");', text)
        self.assertEqual(view_rules.check_model(out, "top", ["rst_n"], True)[0], [])
        # 2.5367 mW in the picowatts that finish_model.py declares.
        self.assertIn("leakage_power_unit : 1pW;", text)
        self.assertIn("cell_leakage_power : 2536700000.0;", text)
        self.assertEqual(view_rules.check_leakage(out, "top", 2.5367e-3, "report")[0], [])

    def test_missing_port_limit_fails(self):
        result, _ = self.run_finish(self.LIMITS.replace("input scan_en 14.01 320.00\n", ""))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("port limits differ", result.stderr)

    def test_missing_leakage_report_line_fails(self):
        result, _ = self.run_finish(self.LIMITS, "# leakage\nmacros_w 2.4491e-03\n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no positive leakage_w", result.stderr)


KIT_LIBERTY = """library (kit) {
  leakage_power_unit : "1pW";
  cell (AND2x2) {
    area : 0.087;
    leakage_power () {
      value : 1200;
      when : "(A * B * Y)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 1000;
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 0;
      related_pg_pin : VSS;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (TIEHI) {
    leakage_power () {
      value : 300;
      when : "!A";
    }
  }
}
"""

SRAM_LIBERTY = """library(sram) {
    leakage_power_unit : "1uW";
    cell(ram) {
    area : 700;
    cell_leakage_power : 128.900;
    }
}
"""


class Leakage(Folder):
    def leakages(self):
        values = view_rules.cell_leakages(self.write("kit.lib", KIT_LIBERTY))
        values.update(view_rules.cell_leakages(self.write("sram.lib", SRAM_LIBERTY)))
        return values

    def test_state_averaged_and_cell_leakage(self):
        values = self.leakages()
        self.assertAlmostEqual(values["AND2x2"], 1000e-12)
        self.assertAlmostEqual(values["ram"], 128.9e-6)
        self.assertNotIn("TIEHI", values)

    def test_block_sum_skips_fill_only(self):
        values = self.leakages()
        total, misses = view_rules.block_leakage({"AND2x2": 10, "ram": 2, "FILLER": 50}, {"FILLER"}, values)
        self.assertEqual(misses, [])
        self.assertAlmostEqual(total, 10 * 1000e-12 + 2 * 128.9e-6)
        _, misses = view_rules.block_leakage({"AND2x2": 10, "TIEHI": 1}, set(), values)
        self.assertTrue(any("TIEHI" in miss for miss in misses), misses)

    def model_with(self, line):
        text = model(good_pins()).replace('  time_unit : "1ps";', '  time_unit : "1ps";\n  leakage_power_unit : 1pW;')
        return self.write("m.lib", text.replace("  cell (top) {", "  cell (top) {\n" + line if line else "  cell (top) {"))

    def test_model_within_one_percent_passes(self):
        misses, value = view_rules.check_leakage(self.model_with("    cell_leakage_power : 2536745043.5;"),
                                                 "top", 2.5367e-3, "report")
        self.assertEqual(misses, [])
        self.assertAlmostEqual(value, 2.5367450435e-3)

    def test_missing_leakage_fails(self):
        misses, _ = view_rules.check_leakage(self.model_with(""), "top", 2.5367e-3, "report")
        self.assertTrue(any("no cell_leakage_power" in miss for miss in misses), misses)

    def test_leakage_ten_percent_off_fails(self):
        misses, _ = view_rules.check_leakage(self.model_with("    cell_leakage_power : 2790419547.9;"),
                                             "top", 2.5367e-3, "report")
        self.assertTrue(any("+10.00%" in miss for miss in misses), misses)

    def test_zero_leakage_fails(self):
        misses, _ = view_rules.check_leakage(self.model_with("    cell_leakage_power : 0;"), "top", 2.5367e-3,
                                             "report")
        self.assertTrue(any("not positive" in miss for miss in misses), misses)

    def test_report_without_total_fails(self):
        path = self.write("leakage.txt", "# report\nmacros_w 2.4e-3\n")
        with self.assertRaises(view_rules.Miss):
            view_rules.read_leakage_report(path)


if __name__ == "__main__":
    unittest.main()
