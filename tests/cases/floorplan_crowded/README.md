A floorplan record of the current outline with 7% more standard-cell area, at a starting utilization of 55.3%, on which `scripts/check_floorplan.py --floorplan` must fail the starting utilization.
