# Muscatel-RRF build. Every level rebuilds from this checkout and the
# installed tools; results go to build/.
#
#   make test        the landing checks (what CI runs)
#   make bench       every testbench run in Verilator
#   make -k mutant-draws  sign-off's mutant check at both levels, its own draw and those of MUTANT_SEEDS
#   make mutant-proofs  the equivalence proofs of mutants that no test can catch, tests/proofs,
#                    and the core BIST with a stuck bit in one macro at a time
#   make model       the reference model's tests
#   make solver-bins the circle solver's votes at RECIP_BITS 10, 12 and 14 on one million
#                    random triplets against the model's exact bins, and faulty copies
#   make quad        the partition to GDS and its views
#   make top         the top level to GDS
#   make signoff     both levels from a clean build, sign-off and own checks
#   make handoff     GDS, LEF, Liberty, netlists, SPEF, SDC, maps and budgets in build/handoff
#   make update-views  the committed text views from the last hand-off
#   make picture     the README's pictures, from the last builds
#   make congestion  maps of the global route's overflow at both levels
#   make maps        BIST map check and scan maps of the last build, in build/maps
#   make scan-patterns  random-pattern files from the capture runs, in build/handoff/patterns
#                    (make -f tools/scan.mk scan-replay-quad scan-replay-top runs them)
#   make atpg        stuck-at coverage and deterministic patterns added to the random ones
#                    (make handoff writes both into build/handoff/patterns)
#   make readback    the hand-off views read as the chip would (READBACK_DIR)
#   make readback-faults  the same on faulty copies, each of which must fail
#   make handoff-sdc-check  the hand-off's SDC in OpenSTA alone against sign-off's timing
#   make handoff-sdc-faults the same on faulty copies, each of which must fail
#   make port-ranges  the clock transition, input transition and load range of each port's budget
#   make base-check  the partition's layout against release 1.1's checksums
#   make views-arcs  the partition's hand-off Liberty against its netlist, SPEF and SDC in OpenSTA
#   make views-arcs-faults  the same on faulty copies of the slow view, each of which must fail
#   make eco-trial   a spare inverter pair wired into a copy of the routed partition
#                    in metal only, judged by sign-off's frozen check
#   make pin-check   the pins of both levels' last layouts against the pin files
#   make pin-check-fault  the same on a copy with one pin moved, which must fail
#   make pin-files   the pin files again from release 1.1's abstracts
#   make lvs-netlists  the LVS netlists of both levels in build/handoff (make handoff writes them)
#   make lvs-cells   the cell instances of both GDS against the DEF and the LVS netlists
#   make lvs-cells-faults  the same on faulty copies, each of which must fail
#   make lvs         the kit's device-level LVS of both levels, the SRAM and at the top the partition as black boxes
#   make lvs-faults  the same on faulty copies of the partition's LVS netlist, each of which must fail
#   make lvs-quad    the kit's device-level LVS of the partition with the kit's SRAM in full
#   make power-breakdown  power, area and flops by unit and by class from both sign-off power runs

SHELL := /bin/bash
SIGNOFF ?= signoff
JOBS ?= 8
SIGNOFF_ARGS ?=

QUAD_MAKE = $(MAKE) --no-print-directory -f flow/quad/quad.mk
TOP_MAKE = $(MAKE) --no-print-directory -f flow/top/top.mk
BENCH_MAKE = $(MAKE) --no-print-directory -f tb/bench.mk

.PHONY: test bench model quad quad-place quad-equiv top signoff handoff update-views picture congestion maps scan-patterns
.PHONY: readback readback-faults handoff-sdc-check handoff-sdc-faults port-ranges
.PHONY: readback readback-faults eco-trial pin-check pin-check-fault pin-files
.PHONY: lvs-netlists lvs-cells lvs-cells-faults lvs lvs-faults lvs-quad
.PHONY: views-arcs views-arcs-faults power-breakdown solver-bins

bench:
	$(BENCH_MAKE) all

solver-bins:
	$(MAKE) --no-print-directory -f tools/sim.mk solver-bins

model:
	python3 -m pytest -q model

quad:
	$(QUAD_MAKE) quad-views quad-report quad-picture

quad-place:
	$(QUAD_MAKE) quad-place

quad-equiv:
	$(QUAD_MAKE) quad-equiv

top: quad
	$(TOP_MAKE) top-def top-report

# landing checks
test:
	bash scripts/landing_checks.sh

# Full rebuild and sign-off. Once the layouts and the hand-off are built,
# every sign-off run and project check runs even when one before it fails,
# and the target fails at the end, naming them.
SIGNOFF_FAILED = build/signoff/failed.txt
signoff:
	rm -rf build/quad build/top build/signoff
	$(QUAD_MAKE) quad-views quad-report quad-picture
	$(TOP_MAKE) top-def top-report
	$(MAKE) --no-print-directory base-check pin-check
	$(MAKE) --no-print-directory handoff
	@mkdir -p build/signoff && rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/rrf_quad.toml -j $(JOBS) $(SIGNOFF_ARGS) || echo "sign-off rrf_quad" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/rrf_top.toml -j $(JOBS) $(SIGNOFF_ARGS) || echo "sign-off rrf_top" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -f tools/scan.mk scan-shift-quad scan-shift-top xcheck || echo "scan shift, xcheck" >> $(SIGNOFF_FAILED)
	$(TOP_MAKE) top-flat-timing top-insertion top-sram-slack top-floorplan-check || echo "flat timing, insertion, SRAM slack, floorplan" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory readback || echo "readback" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory handoff-sdc-check SDC_CHECK_SIGNOFF="quad=build/signoff/rrf_quad top=build/signoff/rrf_top" \
	  || echo "handoff-sdc-check" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -f tools/bist.mk bist-fault || echo "bist-fault" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -f tools/scan.mk scan-replay-quad scan-replay-top || echo "scan replay" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -j2 lvs lvs-faults || echo "lvs, lvs-faults" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(paste -sd ';' $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: both levels and every project check passed"

# The partition keeps release 1.1's layout, so its rebuild must match release
# 1.1's recorded checksums. The top is laid out anew and is not compared.
BASE_QUAD = build/quad/results/ihp-sg13g2/quad/base
.PHONY: base-check
base-check:
	python3 scripts/base_check.py --expect runs/release_1_1_layouts.txt \
	  --quad-def $(BASE_QUAD)/6_final.def --quad-gds $(BASE_QUAD)/6_final.gds

# Hand-off: the top stage writes the layouts, abstracts, timing views,
# netlists and parasitics; the stand-alone SDC, the maps, the partition budgets,
# the spare cell lists and the manifest are added here.
HANDOFF = build/handoff
HANDOFF_QUAD_DEF ?= build/top/quad_views/rrf_quad.def
HANDOFF_TOP_DEF ?= build/top/results/ihp-sg13g2/top/base/6_final.def
handoff:
	$(TOP_MAKE) top-handoff
	$(MAKE) --no-print-directory lvs-netlists lvs-cells
	python3 scripts/handoff.py sdc $(HANDOFF) --quad-def $(HANDOFF_QUAD_DEF) --top-def $(HANDOFF_TOP_DEF) \
	  --logs build/top/handoff_sdc
	$(MAKE) --no-print-directory maps
	python3 scripts/budgets_view.py --sdc $(addprefix constraints/,rrf_quad.sdc rrf_quad_drive.sdc rrf_quad_ports.sdc) \
	  --clock $(addprefix build/top/handoff_views/rrf_quad_clock_,slow.txt typ.txt fast.txt) -o $(HANDOFF)/rrf_quad_budgets.txt
	cp $(addprefix build/maps/,rrf_quad_scan_chains.txt rrf_top_scan_chains.txt rrf_top_bist_map.txt) $(HANDOFF)/
	python3 scripts/spares_view.py $(HANDOFF_QUAD_DEF) -o $(HANDOFF)/rrf_quad_spares.txt
	python3 scripts/spares_view.py $(HANDOFF_TOP_DEF) -o $(HANDOFF)/rrf_top_spares.txt
	python3 scripts/handoff.py views $(HANDOFF) build/views
	$(MAKE) --no-print-directory -f tools/scan.mk scan-capture-quad scan-capture-top
	$(MAKE) --no-print-directory scan-patterns PATTERN_DIR=$(DFT_RANDOM)
	$(MAKE) --no-print-directory atpg DFT_PATTERNS=$(HANDOFF)/patterns
	python3 scripts/handoff.py manifest $(HANDOFF) $(HANDOFF)/MANIFEST.txt

# LVS netlists of both levels, written from the routed DEF with every cell
# that holds devices and explicit supply pins, beside the logical netlists
# rrf_quad.v and rrf_top.v. The top's files hold the partition as well.
HANDOFF_QUAD_GDS ?= build/top/quad_views/rrf_quad.gds
HANDOFF_QUAD_LEF ?= build/top/quad_views/rrf_quad.lef
HANDOFF_TOP_GDS ?= build/top/results/ihp-sg13g2/top/base/6_final.gds
LVS_DIR ?= build/lvs
LVS_PYTHON = $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
lvs-netlists:
	python3 scripts/lvs_netlist.py rrf_quad $(HANDOFF_QUAD_DEF) --out $(HANDOFF) --logs $(LVS_DIR)
	python3 scripts/lvs_netlist.py rrf_top $(HANDOFF_TOP_DEF) --lef $(HANDOFF_QUAD_LEF) \
	  --block rrf_quad=$(HANDOFF)/rrf_quad_lvs --out $(HANDOFF) --logs $(LVS_DIR)

# Each GDS must be the one delivered, and its named cells must be the DEF's
# in master and placement, and the LVS netlists' in name and master, fill
# aside. The top's GDS is checked at both levels.
lvs-cells:
	$(LVS_PYTHON) scripts/lvs_cells.py rrf_quad --gds $(HANDOFF_QUAD_GDS) --copy $(HANDOFF)/rrf_quad.gds \
	  --def $(HANDOFF_QUAD_DEF) --netlist $(HANDOFF)/rrf_quad_lvs
	$(LVS_PYTHON) scripts/lvs_cells.py rrf_top --gds $(HANDOFF_TOP_GDS) --copy $(HANDOFF)/rrf_top.gds \
	  --def $(HANDOFF_TOP_DEF) --netlist $(HANDOFF)/rrf_top_lvs --lef $(HANDOFF_QUAD_LEF) \
	  --block rrf_quad=$(HANDOFF_QUAD_DEF)

lvs-cells-faults:
	$(LVS_PYTHON) scripts/lvs_cells_faults.py $(HANDOFF) $(LVS_DIR)/faults --quad-def $(HANDOFF_QUAD_DEF) \
	  --quad-gds $(HANDOFF_QUAD_GDS) --quad-lef $(HANDOFF_QUAD_LEF) --top-def $(HANDOFF_TOP_DEF) --top-gds $(HANDOFF_TOP_GDS)

# The kit's device-level LVS of each level's hand-off GDS against its LVS
# netlist, in the deck's deep mode. The SRAM is a black box, compared at its
# pins only, because the kit's SRAM fails this deck on its own. The top runs
# only once the partition has matched, with the partition as a black box.
# The deck runs on copies of the inputs (see lvs_device.py).
LVS_TIMEOUT ?= 10800
LVS_BLACK_BOX ?= RM_IHPSG13_2P_512x32_c2_bm_bist
LVS_DEVICE = $(LVS_PYTHON) scripts/lvs_device.py
lvs:
	$(LVS_DEVICE) rrf_quad --gds $(HANDOFF)/rrf_quad.gds --netlist $(HANDOFF)/rrf_quad_lvs.cdl \
	  --black-box $(LVS_BLACK_BOX) --out $(LVS_DIR)/quad --timeout $(LVS_TIMEOUT)
	$(LVS_DEVICE) rrf_top --gds $(HANDOFF)/rrf_top.gds --netlist $(HANDOFF)/rrf_top_lvs.cdl \
	  --black-box rrf_quad=$(HANDOFF)/rrf_quad.gds --out $(LVS_DIR)/top --timeout $(LVS_TIMEOUT)

# Each faulty copy runs on one core, LVS_FAULT_JOBS at once.
LVS_FAULT_JOBS ?= 3
lvs-faults:
	$(LVS_PYTHON) scripts/lvs_device_faults.py $(HANDOFF) $(LVS_DIR)/device_faults --jobs $(LVS_FAULT_JOBS) \
	  --timeout $(LVS_TIMEOUT)

# The same deck with the kit's SRAM in full. It fails as long as the kit's
# SRAM fails this deck on its own.
lvs-quad:
	$(LVS_DEVICE) rrf_quad --gds $(HANDOFF)/rrf_quad.gds --netlist $(HANDOFF)/rrf_quad_lvs.cdl \
	  --out $(LVS_DIR)/quad_device --timeout $(LVS_TIMEOUT)

# The committed text views, views/, from the last hand-off
update-views:
	test -d build/views || { echo "no views in build/views: run make handoff"; exit 1; }
	cp build/views/* views/

# the README's pictures, generated files that are committed
picture:
	$(TOP_MAKE) top-picture
	cp build/top/rrf_top.png doc/images/rrf_top.png
	cp build/quad/views/rrf_quad.png doc/images/rrf_quad.png

# maps of the global route's overflow at both levels
congestion:
	$(QUAD_MAKE) quad-congestion
	$(TOP_MAKE) top-congestion

# BIST map and scan maps, checked against the routed netlists
MAP_QUAD_NETLIST ?= build/quad/views/rrf_quad.v
MAP_TOP_NETLIST ?= build/top/results/ihp-sg13g2/top/base/6_final.v
MAP_QUAD_SCAN_MAP ?= build/quad/views/rrf_quad_scan_map.txt
MAP_TOP_SCAN_MAP ?= build/top/results/ihp-sg13g2/top/base/rrf_top_scan_map.txt
MAPS_DIR ?= build/maps
maps:
	mkdir -p $(MAPS_DIR)
	python3 scripts/bist_map.py --doc doc/bist_map.rst --quad-netlist $(MAP_QUAD_NETLIST) --top-netlist $(MAP_TOP_NETLIST) \
	  --text $(MAPS_DIR)/rrf_top_bist_map.txt
	python3 scripts/scan_maps.py --quad-netlist $(MAP_QUAD_NETLIST) --quad-map $(MAP_QUAD_SCAN_MAP) \
	  --top-netlist $(MAP_TOP_NETLIST) --top-map $(MAP_TOP_SCAN_MAP) -o $(MAPS_DIR)

# random-pattern files for the test team, from the scan capture runs and the
# chain lists of make maps, each read back and compared with its run
CAPTURE_DIR ?= build/scancheck
CAPTURE_SEED ?= $(or $(SCAN_SEED),1)
PATTERN_DIR ?= build/handoff/patterns
PATTERN_EXPORT = python3 scripts/scan_patterns_export.py
PATTERN_INPUTS = $(MAPS_DIR)/rrf_quad_scan_chains.txt $(MAPS_DIR)/rrf_top_scan_chains.txt \
  $(MAP_QUAD_NETLIST) $(MAP_TOP_NETLIST) \
  $(foreach level,quad top,$(addprefix $(CAPTURE_DIR)/capture_$(level)/, \
    capture_sizes.svh capture_rtl.svh load.hex inputs.hex macros.hex expected.hex))
scan-patterns:
	@for input in $(PATTERN_INPUTS); do \
	  test -f $$input || { echo "scan-patterns: missing $$input"; exit 1; }; \
	done
	@mkdir -p $(PATTERN_DIR)
	@rm -f $(PATTERN_DIR)/rrf_quad_patterns.txt $(PATTERN_DIR)/rrf_top_patterns.txt
	$(PATTERN_EXPORT) write --level rrf_quad --chains $(MAPS_DIR)/rrf_quad_scan_chains.txt \
	  --netlist $(MAP_QUAD_NETLIST) --capture $(CAPTURE_DIR)/capture_quad --bench tb/scan_capture_quad_tb.sv \
	  --seed $(CAPTURE_SEED) -o $(PATTERN_DIR)/rrf_quad_patterns.txt
	$(PATTERN_EXPORT) check --patterns $(PATTERN_DIR)/rrf_quad_patterns.txt \
	  --capture $(CAPTURE_DIR)/capture_quad --bench tb/scan_capture_quad_tb.sv
	$(PATTERN_EXPORT) write --level rrf_top --chains $(MAPS_DIR)/rrf_top_scan_chains.txt \
	  --netlist $(MAP_QUAD_NETLIST) --top-netlist $(MAP_TOP_NETLIST) --capture $(CAPTURE_DIR)/capture_top \
	  --bench tb/scan_capture_top_tb.sv --seed $(CAPTURE_SEED) -o $(PATTERN_DIR)/rrf_top_patterns.txt
	$(PATTERN_EXPORT) check --patterns $(PATTERN_DIR)/rrf_top_patterns.txt \
	  --capture $(CAPTURE_DIR)/capture_top --bench tb/scan_capture_top_tb.sv

# stuck-at fault simulation and ATPG
include dft/dft.mk

# hand-off views read back as the chip would
READBACK_DIR ?= build/handoff
READBACK_FAULTS ?= build/readback/faults
READBACK_PYTHON = $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
readback:
	$(READBACK_PYTHON) scripts/views_readback.py $(READBACK_DIR)

readback-faults:
	$(READBACK_PYTHON) scripts/views_readback_faults.py $(READBACK_DIR) $(READBACK_FAULTS)

# The range within which every port of the top's views meets its budget, with
# the mean clock arrival of the top's sign-off timing run
PORT_RANGES_SIGNOFF ?= build/signoff/top_timing
port-ranges:
	python3 scripts/port_ranges.py $(READBACK_DIR) --signoff $(PORT_RANGES_SIGNOFF) -o build/port_ranges.txt

# The hand-off's stand-alone SDC, netlists and SPEF in OpenSTA alone, against
# the sign-off timing of the same layout (signoff run signoff/rrf_quad.toml
# --only timing --out build/signoff/quad_timing, and the same for rrf_top)
SDC_CHECK_DIR ?= build/handoff
SDC_CHECK_SIGNOFF ?= quad=build/signoff/quad_timing top=build/signoff/top_timing
SDC_CHECK_FAULTS ?= build/handoff_sdc_faults
handoff-sdc-check:
	python3 scripts/handoff_sdc_check.py $(SDC_CHECK_DIR) $(addprefix --signoff ,$(SDC_CHECK_SIGNOFF)) \
	  --out build/handoff_sdc_check

handoff-sdc-faults:
	python3 scripts/handoff_sdc_faults.py $(SDC_CHECK_DIR) $(SDC_CHECK_FAULTS) $(addprefix --signoff ,$(SDC_CHECK_SIGNOFF))
# Metal-only trial on the partition in build/quad, judged against its released
# DEF. The frozen check must pass, or the target fails.
eco-trial:
	@start=$$(date +%s); \
	$(QUAD_MAKE) quad-eco-trial && \
	$(SIGNOFF) run signoff/rrf_quad_eco_trial.toml --only frozen --out build/signoff/eco_trial; \
	status=$$?; echo "eco-trial: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# Pin files
# Both levels place their pins from these files (Integration notes,
# Placement). They are written from the abstracts of release 1.1 as committed
# at PIN_RELEASE, so a later hand-off that renews views/ leaves them alone.
PIN_RELEASE ?= 15ceca4
PIN_FILES = flow/quad/rrf_quad_pins.tcl flow/top/rrf_top_pins.tcl
PIN_CHECK_QUAD ?= build/quad/results/ihp-sg13g2/quad/base/6_final.def
PIN_CHECK_TOP ?= build/top/results/ihp-sg13g2/top/base/6_final.def
PIN_WORK = build/pins
pin-files:
	mkdir -p $(PIN_WORK)
	for level in quad top; do \
	  git show $(PIN_RELEASE):views/rrf_$$level.lef > $(PIN_WORK)/rrf_$$level.lef && \
	  python3 scripts/pin_placement.py write $(PIN_WORK)/rrf_$$level.lef -o flow/$$level/rrf_$${level}_pins.tcl \
	    --source $(PIN_RELEASE):views/rrf_$$level.lef || exit 1; \
	done

pin-check:
	python3 scripts/pin_placement.py check flow/quad/rrf_quad_pins.tcl $(PIN_CHECK_QUAD)
	python3 scripts/pin_placement.py check flow/top/rrf_top_pins.tcl $(PIN_CHECK_TOP)

# hit_data[0] one Metal3 track (0.42 um) up in a copy of the top's DEF
pin-check-fault:
	mkdir -p $(PIN_WORK)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r'(- hit_data\[0\] .*?PLACED \( \d+ )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 420), text, 1, re.S); \
	  sys.exit('hit_data[0] not found') if moved == text else open(sys.argv[2], 'w').write(moved)" \
	  $(PIN_CHECK_TOP) $(PIN_WORK)/rrf_top_moved.def
	! python3 scripts/pin_placement.py check flow/top/rrf_top_pins.tcl $(PIN_WORK)/rrf_top_moved.def

# The partition's hand-off Liberty views, arc by arc at each corner, against
# OpenSTA on the delivered netlist, SPEF and stand-alone SDC (2% or 5 ps)
VIEWS_ARCS_DIR ?= build/handoff
VIEWS_ARCS_VIEWS ?= $(VIEWS_ARCS_DIR)
views-arcs:
	python3 scripts/views_arcs.py $(VIEWS_ARCS_DIR) --views $(VIEWS_ARCS_VIEWS) --out build/views_arcs

views-arcs-faults:
	python3 scripts/views_arcs.py $(VIEWS_ARCS_DIR) --views $(VIEWS_ARCS_VIEWS) --faults --out build/views_arcs_faults

# Power, area and flops of both levels by unit and by class, from the sign-off
# runs' power tables, activity and routed netlists (POWER_SIGNOFF/rrf_quad and
# POWER_SIGNOFF/rrf_top); every sum must equal sign-off's figure
POWER_SIGNOFF ?= build/signoff
power-breakdown:
	python3 scripts/power_breakdown.py --quad $(POWER_SIGNOFF)/rrf_quad --top $(POWER_SIGNOFF)/rrf_top -o build/power_breakdown

# Mutant draws: sign-off's own draw ("own", no seed) and those of other
# seeds, each in a folder of its own, since a run empties its folder. Run it
# with -k, so that a draw that misses its bar does not stop the others.
MUTANT_SEEDS ?= own 2 3 4
MUTANT_JOBS ?= 4
MUTANT_DRAWS := $(foreach level,quad top,$(foreach seed,$(MUTANT_SEEDS),mutants-$(level)-$(seed)))
.PHONY: mutant-draws mutant-proofs $(MUTANT_DRAWS)
mutant-draws: $(MUTANT_DRAWS)
$(MUTANT_DRAWS): mutants-%:
	mkdir -p build/signoff
	level=$(word 1,$(subst -, ,$*)); seed=$(word 2,$(subst -, ,$*)); name=rrf_$${level}_mutants_$$seed; \
	  $(SIGNOFF) run signoff/rrf_$$level.toml --only mutants $$([ $$seed = own ] || echo --seed $$seed) \
	  -j $(MUTANT_JOBS) --out build/signoff/$$name > build/signoff/$$name.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) +mutants|fail (all|control)' build/signoff/$$name.log | sed 's/^/$@: /'; \
	  exit $$status

PROOF_DIR ?= build/proofs
mutant-proofs:
	@status=0; for script in tests/proofs/*/run.sh; do \
	  test -f "$$script" || { echo "no proof scripts in tests/proofs"; exit 1; }; \
	  group=$$(basename $$(dirname $$script)); mkdir -p $(PROOF_DIR)/$$group; \
	  bash $$script $(PROOF_DIR)/$$group || status=1; \
	done; \
	bash tests/proofs/control/faults.sh $(PROOF_DIR)/faults || status=1; \
	exit $$status
