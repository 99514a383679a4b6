# Own simulation checks: scan shift through every chain of each level's layout database,
# the four-state run of the top's RTL through its resets, the partition's elaboration at each
# ring depth, and the saturation of its lock error counters

CHECKS_OUT ?= build/checks
SCAN_PORT_DB ?= build/amt_port/final.odb
SCAN_TOP_DB ?= build/amt_top/final.odb
SCAN_SRAM_MODEL := tb/fakeram_256x64.sv

.PHONY: check-scan-amt_port check-scan-amt_top check-reset-x check-ref-depth check-lock-counters load-rates

check-scan-amt_port:
	python3 scripts/scan_shift/scan_shift.py --level amt_port --db $(SCAN_PORT_DB) \
	  --model $(SCAN_SRAM_MODEL) --out $(CHECKS_OUT)/scan_amt_port

# The top's netlist holds the partition as a black box, so the partition's own database
# gives its netlist.
check-scan-amt_top:
	python3 scripts/scan_shift/scan_shift.py --level amt_top --db $(SCAN_TOP_DB) --block $(SCAN_PORT_DB) \
	  --model $(SCAN_SRAM_MODEL) --out $(CHECKS_OUT)/scan_amt_top

check-reset-x:
	python3 scripts/reset_x/reset_x.py --out $(CHECKS_OUT)/reset_x

check-ref-depth:
	python3 scripts/check_ref_depth.py --out $(CHECKS_OUT)/ref_depth

check-lock-counters:
	python3 scripts/lock_counters/lock_counters.py --out $(CHECKS_OUT)/lock_counters

# Load rates of port 0's register groups and SRAMs over the bench's workload run, whose activity
# sign-off's power figure rests on
load-rates:
	python3 scripts/load_rates/load_rates.py --out $(CHECKS_OUT)/load_rates
