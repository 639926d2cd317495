# ----------------------------------------------------------------------------
# test_unpaired.py  -  unpaired-register check on made-up proofs
# ----------------------------------------------------------------------------

import json
import pathlib
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tools" / "equiv_unpaired.py"
CASE = ROOT / "tests" / "cases" / "unpaired"

EXTRA_REGISTER = (" DFF_X1 u_core_extra_reg (.CLK(clk),\n"
                  "    .D(n1));\n")
SPARE_C02_FLOP_1 = (" SDFF_X1 spare_c02_flop_1 (.CLK(spare_c02_tie_lo),\n"
                    "    .D(spare_c02_tie_lo),\n"
                    "    .SE(spare_c02_tie_lo),\n"
                    "    .SI(spare_c02_tie_lo));\n")


def check(job, plan=CASE / "plan.txt"):
    command = [sys.executable, str(SCRIPT), str(job), "--plan", str(plan)]
    return subprocess.run(command, capture_output=True, text=True)


class Unpaired(unittest.TestCase):

    def setUp(self):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        self.job = pathlib.Path(folder.name) / "job"
        shutil.copytree(CASE, self.job)

    def edit(self, name, old, new):
        path = self.job / name
        text = path.read_text()
        self.assertEqual(text.count(old), 1, f"the edit needs exactly one '{old.strip()}'")
        path.write_text(text.replace(old, new))

    def counts(self, paired, unpaired, stores):
        path = self.job / "report.json"
        report = json.loads(path.read_text())
        report["registers"]["paired"] = paired
        report["registers"]["unpaired"] = unpaired
        report["counted"]["stores"] = stores
        path.write_text(json.dumps(report, indent=4))

    def assertFails(self, result, text):
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn(text, result.stdout)
        self.assertEqual(result.stdout.splitlines()[-1], "unpaired registers: FAIL")

    def test_made_up_proof_passes(self):
        """Four registers pair and exactly the six planned spare flops stay unpaired."""
        result = check(self.job)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("4 paired, 0 golden only, 6 layout only, 6 spare flops placed, 6 planned (3 clusters)",
                      result.stdout)
        self.assertEqual(result.stdout.splitlines()[-1], "unpaired registers: PASS")

    # ------------------------------------------------------------------------
    # Unpaired registers
    # ------------------------------------------------------------------------

    def test_extra_layout_register_fails(self):
        """A layout register beside the spares that the proof counts but cannot pair."""
        self.edit("netlist/netlist.v", "endmodule", EXTRA_REGISTER + "endmodule")
        self.counts(4, [0, 7], [4, 11])
        self.assertFails(check(self.job), "layout only, not a planned spare: u_core_extra_reg")

    def test_missing_spare_fails(self):
        self.edit("netlist/netlist.v", SPARE_C02_FLOP_1, "")
        self.counts(4, [0, 5], [4, 9])
        self.assertFails(check(self.job), "planned spare missing from the layout: spare_c02_flop_1")

    def test_golden_register_unpaired_fails(self):
        self.edit("golden/golden.v", "endmodule", EXTRA_REGISTER + "endmodule")
        self.counts(4, [1, 6], [5, 10])
        self.assertFails(check(self.job), "golden only: u_core_extra_reg")

    def test_spare_paired_fails(self):
        """A golden register under a spare's name leaves that spare paired."""
        self.edit("golden/golden.v", "endmodule", EXTRA_REGISTER.replace("u_core_extra_reg", "spare_c00_flop_0")
                  + "endmodule")
        self.counts(5, [0, 5], [5, 10])
        self.assertFails(check(self.job), "spare paired with a golden register: spare_c00_flop_0")

    def test_larger_plan_fails(self):
        """The plan asks for a fourth cluster that the layout lacks."""
        plan = self.job / "plan.txt"
        plan.write_text(plan.read_text().replace("grid    2 1", "grid    3 1"))
        self.assertFails(check(self.job, plan), "planned spare missing from the layout: spare_c03_flop_0, "
                                                "spare_c03_flop_1")

    def test_spare_outside_plan_fails(self):
        self.edit("netlist/netlist.v", "endmodule",
                  EXTRA_REGISTER.replace("DFF_X1 u_core_extra_reg", "SDFF_X1 spare_c03_flop_0") + "endmodule")
        self.counts(4, [0, 7], [4, 11])
        self.assertFails(check(self.job), "spare flop outside the plan: spare_c03_flop_0")

    # ------------------------------------------------------------------------
    # Counts that the netlists do not give
    # ------------------------------------------------------------------------

    def test_report_counts_extra_register_fails(self):
        """The report counts one more unpaired register than the netlists hold."""
        self.counts(4, [0, 7], [4, 11])
        self.assertFails(check(self.job), "the netlists hold 4 and 10 registers, the report counts 4 and 11")

    def test_pairing_not_by_name_fails(self):
        self.counts(3, [1, 7], [4, 10])
        self.assertFails(check(self.job), "the report pairs 3 registers and leaves 1 and 7 unpaired")

    # ------------------------------------------------------------------------
    # Inputs that cannot be judged
    # ------------------------------------------------------------------------

    def test_missing_report_fails(self):
        (self.job / "report.json").unlink()
        self.assertFails(check(self.job), "cannot read")

    def test_cut_report_fails(self):
        path = self.job / "report.json"
        path.write_text(path.read_text()[:200])
        self.assertFails(check(self.job), "cannot parse")

    def test_free_register_report_fails(self):
        """A proof with free registers pairs none, so its report has no register counts."""
        path = self.job / "report.json"
        report = json.loads(path.read_text())
        del report["registers"]
        path.write_text(json.dumps(report))
        self.assertFails(check(self.job), "has no register pairing")

    def test_unread_count_fails(self):
        self.counts(4, [0, "6"], [4, 10])
        self.assertFails(check(self.job), "cannot read the register counts")

    def test_failed_proof_fails(self):
        path = self.job / "report.json"
        path.write_text(path.read_text().replace('"exit_code": 0', '"exit_code": 2')
                        .replace('"EQUIVALENT"', '"UNKNOWN"'))
        self.assertFails(check(self.job), "the proof did not pass (UNKNOWN, exit 2)")

    def test_missing_netlist_fails(self):
        (self.job / "netlist" / "netlist.v").unlink()
        self.assertFails(check(self.job), "cannot read")

    def test_missing_library_fails(self):
        (self.job / "cells.lib").unlink()
        self.assertFails(check(self.job), "cannot read library")

    def test_unknown_master_fails(self):
        self.edit("netlist/netlist.v", "INV_X1 _102_", "INV_X2 _102_")
        self.assertFails(check(self.job), "no library holds INV_X2")

    def test_missing_plan_fails(self):
        self.assertFails(check(self.job, self.job / "none.txt"), "cannot read")


if __name__ == "__main__":
    unittest.main()
