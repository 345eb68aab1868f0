# Tests of the model, the multiplier and the bench

.PHONY: cases test-model test-mul test-twiddle test-twiddle-1g2 test-ingress test-ingress-1g2 test-m3 test-power-up test-workload-seeds test-rate-probe test-rate-probe-1g2 test-cut-spacing test-metal-gaps test-tip-patches test-bench ci

# Regenerate the case files from the model (committed, so only after a model change)
cases:
	python3 model/gen_cases.py
	python3 tests/unit/gen_mul_vectors.py
	python3 tests/unit/gen_twiddle_vectors.py

test-model:
	python3 -m unittest discover -s model -v

# Multiplier unit bench on the model's vectors
build/unit/tower_mul/sfe_tower_mul_tb: rtl/sfe_tower_mul.sv tests/unit/sfe_tower_mul_tb.sv
	mkdir -p build/unit
	verilator --binary --timing -Wall -j 4 --top-module sfe_tower_mul_tb --Mdir build/unit/tower_mul \
		-o sfe_tower_mul_tb rtl/sfe_tower_mul.sv tests/unit/sfe_tower_mul_tb.sv > build/unit/tower_mul.log 2>&1 \
		|| (tail -20 build/unit/tower_mul.log; exit 1)

test-mul: build/unit/tower_mul/sfe_tower_mul_tb
	build/unit/tower_mul/sfe_tower_mul_tb

# Twiddle generator and basis store unit bench on the model's vectors
TWIDDLE_SOURCES = rtl/sfe_twiddle.sv rtl/sfe_sram.sv rtl/sfe_clock_gate.sv tests/models/fakeram_256x128.v \
	tests/models/ICGx1_ASAP7_75t_R.v tests/unit/sfe_twiddle_tb.sv

# The clock gate cell model is a latch on purpose, so LATCH is the one lint warning waived
build/unit/twiddle/sfe_twiddle_tb: $(TWIDDLE_SOURCES)
	mkdir -p build/unit
	verilator --binary --timing -Wall -Wno-LATCH -j 4 --top-module sfe_twiddle_tb --Mdir build/unit/twiddle \
		-o sfe_twiddle_tb $(TWIDDLE_SOURCES) > build/unit/twiddle.log 2>&1 \
		|| (tail -20 build/unit/twiddle.log; exit 1)

test-twiddle: build/unit/twiddle/sfe_twiddle_tb
	build/unit/twiddle/sfe_twiddle_tb

# The same bench on the speed grade's twiddle generator
build/unit/twiddle_1g2/sfe_twiddle_tb: $(TWIDDLE_SOURCES)
	mkdir -p build/unit
	verilator --binary --timing -Wall -Wno-LATCH -j 4 -DSFE_SPEED_GRADE_1G2 --top-module sfe_twiddle_tb \
		--Mdir build/unit/twiddle_1g2 -o sfe_twiddle_tb $(TWIDDLE_SOURCES) > build/unit/twiddle_1g2.log 2>&1 \
		|| (tail -20 build/unit/twiddle_1g2.log; exit 1)

test-twiddle-1g2: build/unit/twiddle_1g2/sfe_twiddle_tb
	build/unit/twiddle_1g2/sfe_twiddle_tb

# Ingress buffer unit bench with random credits, beats and east stalls
INGRESS_SOURCES = rtl/sfe_pkg.sv rtl/sfe_ingress.sv rtl/sfe_clock_gate.sv tests/models/ICGx1_ASAP7_75t_R.v \
	tests/unit/sfe_ingress_tb.sv

# The bench takes one unit, so the package's constants of the other units are left unused
build/unit/ingress/sfe_ingress_tb: $(INGRESS_SOURCES)
	mkdir -p build/unit
	verilator --binary --timing -Wall -Wno-LATCH -Wno-UNUSEDPARAM -j 4 --top-module sfe_ingress_tb \
		--Mdir build/unit/ingress -o sfe_ingress_tb $(INGRESS_SOURCES) > build/unit/ingress.log 2>&1 \
		|| (tail -20 build/unit/ingress.log; exit 1)

test-ingress: build/unit/ingress/sfe_ingress_tb
	build/unit/ingress/sfe_ingress_tb

# The same bench on the speed grade, whose entry gates open while a beat is outstanding
INGRESS_1G2_SOURCES = rtl/sfe_pkg.sv rtl/sfe_ingress.sv rtl/sfe_clock_gate.sv rtl/sfe_stall_merge.sv \
	rtl/sfe_credit_stall.sv tests/models/ICGx1_ASAP7_75t_R.v tests/unit/sfe_ingress_tb.sv

build/unit/ingress_1g2/sfe_ingress_tb: $(INGRESS_1G2_SOURCES)
	mkdir -p build/unit
	verilator --binary --timing -Wall -Wno-LATCH -Wno-UNUSEDPARAM -j 4 -DSFE_SPEED_GRADE_1G2 \
		--top-module sfe_ingress_tb --Mdir build/unit/ingress_1g2 -o sfe_ingress_tb $(INGRESS_1G2_SOURCES) \
		> build/unit/ingress_1g2.log 2>&1 \
		|| (tail -20 build/unit/ingress_1g2.log; exit 1)

test-ingress-1g2: build/unit/ingress_1g2/sfe_ingress_tb
	build/unit/ingress_1g2/sfe_ingress_tb

# The bench at MULTIPLIERS = 3, held to the goals
test-m3:
	scripts/bench_size.sh 3

# The power-up bring-up in both release orders and the ring reset status test
# in the order that sign-off's list leaves out, at both pool sizes
POWER_UP_RUNS = "+test=power_up +order=core_first" "+test=power_up +order=ring_first" \
	"+test=ring_reset_status +order=core_first"

test-power-up:
	scripts/bench_size.sh 2 $(POWER_UP_RUNS)
	scripts/bench_size.sh 3 $(POWER_UP_RUNS)

# The workload run at many seeds at both pool sizes, each held to the rate's
# limits by the bench itself: seeds 1 to 50, and seeds at which the count of
# held-back cycles once exceeded the pool's capacity (53 and 97 at three
# multipliers, 130 at two)
WORKLOAD_SEEDS = $(foreach seed,$(shell seq 1 50),"+test=workload +seed=$(seed)")

test-workload-seeds:
	scripts/bench_size.sh 2 $(WORKLOAD_SEEDS) "+test=workload +seed=130"
	scripts/bench_size.sh 3 $(WORKLOAD_SEEDS) "+test=workload +seed=53" "+test=workload +seed=97"

# The held-back rule against the engine's stall, in a copy of the bench that
# reads the stall, at workload seeds 1 to 200 at both pool sizes
test-rate-probe:
	python3 tests/rate_probe.py --sizes 2 3 --seeds 1-200

# The same for the speed grade, whose stall meets the east stalls in a merge
# cell of its own, at its pool of two and its own period
test-rate-probe-1g2:
	python3 tests/rate_probe.py --design designs/sfe_1g2.json --sizes 2 --seeds 1-200

# The full-die cut spacing check (scripts/cut_spacing.py) on small layouts
# drawn by the test, rules met to the nanometre and broken by one, facing
# and corner to corner with and without end-caps, inside a placed cell, and
# inputs it cannot read
test-cut-spacing:
	$${PYTHON_EXE:-python3} -m unittest -v tests/test_cut_spacing.py

# The full-die metal gap check (scripts/metal_gaps.py) on small layouts
# drawn by the test: each rule met to the nanometre and broken by one, a
# notch, a placed cell, and inputs it cannot read
test-metal-gaps:
	$${PYTHON_EXE:-python3} -m unittest -v tests/test_metal_gaps.py

# The tips stage's patches (scripts/tip_patches.py) on small layouts drawn by
# the test: wires short of a pad's tip on either side, one far enough, a
# shape in the patch's way, and a gap between two signal wires
test-tip-patches:
	$${PYTHON_EXE:-python3} -m unittest -v tests/test_tip_patches.py

# The bench, coverage and mutants at the default size, as sign-off runs them
test-bench:
	signoff run signoff/sfe.toml --only design,bench,coverage,mutants --out build/signoff-function

# Everything that CI runs
ci:
	scripts/ci.sh
