`make_reports.py` writes four bad copies of the scan chain report of a placed run: `long` (four flip-flops added to every `clk` chain), `unbalanced` (two flip-flops moved from chain 2 to chain 1), `mixed` (the first flip-flops of chains 0 and 1 swapped) and `missing` (chain 15 left out). `make floorplan-bad` runs `scripts/check_floorplan.py` on each, which must fail.
