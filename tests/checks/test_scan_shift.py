# ----------------------------------------------------------------------------
# test_scan_shift.py  -  scan shift against a netlist with one chain cut
# ----------------------------------------------------------------------------

import re
import unittest

from spoil import BUILD, good_def, run_make

CHAIN = 5


class ScanShift(unittest.TestCase):

    def test_fails_on_a_cut_chain(self):
        """A scan input tied low halfway along chain 5 breaks that chain alone."""
        folder = BUILD / "scan_shift"
        status, output = run_make("scan-shift", CHECK_DEF=good_def(), CHECKS_DIR=folder)
        self.assertEqual(status, 0, output)

        order = (folder / "scan_shift" / "order.txt").read_text().splitlines()
        flops = order[CHAIN].split()[1:]
        victim = flops[len(flops) // 2]
        netlist = (folder / "netlist" / "delavan_duc.v").read_text()
        start = netlist.index(f"\\{victim} ")
        end = netlist.index(";", start)
        instance, cut = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", netlist[start:end])
        self.assertEqual(cut, 1)
        (folder / "cut.v").write_text(netlist[:start] + instance + netlist[end:])

        status, output = run_make("scan-shift", STITCHED_NETLIST=folder / "cut.v", CHECKS_DIR=folder / "cut")
        self.assertNotEqual(status, 0, output)
        results = {int(match[1]): int(match[2])
                   for match in re.finditer(r"^\s*(\d+)\s+\d+\s+(?:yes|no)\s+\d+\s+(\d+)\s", output, re.M)}
        self.assertEqual(len(results), 22, output)
        self.assertEqual([chain for chain, wrong in results.items() if wrong], [CHAIN])


if __name__ == "__main__":
    unittest.main()
