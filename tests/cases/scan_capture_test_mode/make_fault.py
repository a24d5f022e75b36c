#!/usr/bin/env python3
"""Writes a copy of a stitched usrx netlist whose clock gates take test_mode as
their test enable instead of scan_en: the fault of review row C4, for the
capture test of scripts/scan_shift_check.py.

  make_fault.py build/scan_shift/usrx.v build/scan_fault/usrx.v
  scan_shift_check.py --results RESULTS --netlist build/scan_fault/usrx.v --out build/scan_fault

The capture test's hold check must then fail.  Exits with an error when the
netlist holds no clock gate.
"""

import re
import sys
from pathlib import Path

GATE = re.compile(r"(sg13g2_slgcp_1\s+\S+\s*\([^;]*?\.SCE\()([^)]*)(\))", re.S)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text, count = GATE.subn(r"\1test_mode\3", source.read_text())
    if count == 0:
        sys.exit(f"error: no sg13g2_slgcp_1 in {source}")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"{count} clock gates on test_mode in {target}")


if __name__ == "__main__":
    main()
