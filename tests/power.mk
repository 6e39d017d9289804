# Idle power ratio from the testbench's activity, at the typical corner

NETLIST ?= build/hunza_div/1_synth.v
SPEF ?=
POWER_THREADS ?= 4
BENCH_DIR ?= tb
POWER_WORK ?= build/power

.PHONY: idle-power

idle-power:
	python3 tests/power/idle_power.py --netlist $(NETLIST) $(if $(SPEF),--spef $(SPEF)) --threads $(POWER_THREADS) \
		--bench-dir $(BENCH_DIR) --work $(POWER_WORK)
