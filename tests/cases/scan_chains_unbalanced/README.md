A chain file whose `clk` chains hold 4 to 6 flip-flops, two apart, which `scripts/scan_shift_check.py --chains-only --chains` must fail on the balance.
