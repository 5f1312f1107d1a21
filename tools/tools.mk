# Tool commands of the flow, and the rules that call synthesis and the
# equivalence checker. The place-and-route tool runs under the stock flow as
# OPENROAD_EXE.

SYNTH ?= gatesyn
PNR ?= /usr/local/bin/laypnr
EQUIV ?= eqcheck
export SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# $(call synth_rules,DESIGN_JSON,SDC,OUT_DIR,TOP)
# Netlist OUT_DIR/TOP.v from the RTL that DESIGN_JSON lists.
define synth_rules
$(3)/$(4).v: $(1) $(2) $$(shell sed -n '/"files"/,/]/{p;/]/q}' $(1) | grep -o 'rtl/[^"]*') $(TOOLS_DIR)/synth.tcl
	mkdir -p $(3)
	$(SYNTH) $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) > $(3)/synth.log 2>&1 || (tail -20 $(3)/synth.log; false)
	grep -E 'FLOW-04[0-2]' $(3)/synth.log
endef

# $(call equiv_rules,DESIGN_JSON,SYNTH_DIR,OUT_DIR,TOP,SRAM_LIB)
# Proves the netlist in SYNTH_DIR equal to the RTL, guided by the stages that
# synthesis wrote. The checker's rule against new pulses on clocks and resets
# is off, because it stops at kept registers that the reference drops (an
# unread port register with an asynchronous set, for one); glitches on clocks
# and resets then go unchecked here. The checker refuses paths through links and inputs in its
# working folder, so it runs in the resolved OUT_DIR with its inputs one
# folder below.
define equiv_rules
$(3)/equiv.pass: $(2)/$(4).v $(1)
	rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTH) ref --top $(4) --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib --lib $(5) -o $(3)/in/ref.v \
	  $$(shell sed -n '/"files"/,/]/{p;/]/q}' $(1) | grep -o 'rtl/[^"]*') > $(3)/ref.log 2>&1
	cp $(2)/$(4).v $(3)/in/net.v
	cp -r $(2)/stages $(3)/in/stages
	printf '%s\n' \
	  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(4)'" "verilog_design2_top: '$(4)'" \
	  "liberty_files: ['$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$(5)']" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
	  "hints: ['in/stages']" "control_rule: off" "budget_wall_s: 3600" "report_json: 'equiv.json'" > $(3)/job.yaml
	cd $$$$(realpath $(3)) && $(EQUIV) --config job.yaml > equiv.log 2>&1
	touch $$@
endef

# $(call equiv_placed_rules,DESIGN_JSON,ODB,OUT_DIR,TOP,SRAM_LIB)
# Proves the netlist of a placed database, with its scan flops and stitched
# chains, equal to the RTL in functional use. scan_en and test_mode are held
# at 0, so the chains and the reset synchronizer bypass stay out of the claim.
# The RTL ties scan_out low while the chains drive it, so that port comes off
# the reference and off the copy of the netlist. The synthesis stages are
# not given as hints: they describe the netlist before the scan swap and the
# placement buffers, and made the check no faster.
define equiv_placed_rules
$(3)/equiv.pass: $(2) $(1) $$(shell sed -n '/"files"/,/]/{p;/]/q}' $(1) | grep -o 'rtl/[^"]*') $(TOOLS_DIR)/write_netlist.tcl
	rm -rf $(3) && mkdir -p $(3)/in
	NETLIST_ODB=$(2) NETLIST_V=$(3)/$(4).v $(PNR) -exit -no_init $(TOOLS_DIR)/write_netlist.tcl > $(3)/write_netlist.log 2>&1
	$(SYNTH) ref --top $(4) --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib --lib $(5) \
	  --remove-port scan_out -o $(3)/in/ref.v \
	  $$(shell sed -n '/"files"/,/]/{p;/]/q}' $(1) | grep -o 'rtl/[^"]*') > $(3)/ref.log 2>&1
	sed -e '/^module /,/);/{/^ *scan_out,$$$$/d}' -e 's/^ output \(\[[0-9:]*\] \)\{0,1\}scan_out;$$$$/ wire \1scan_out;/' \
	  $(3)/$(4).v > $(3)/in/net.v
	grep -q '^ wire .*scan_out;' $(3)/in/net.v
	printf '%s\n' \
	  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(4)'" "verilog_design2_top: '$(4)'" \
	  "liberty_files: ['$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$(5)']" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
	  "constants: {scan_en: 0, test_mode: 0}" "control_rule: off" \
	  "threads: $(EQUIV_THREADS)" "budget_wall_s: 900" "report_json: 'equiv.json'" > $(3)/job.yaml
	cd $$$$(realpath $(3)) && $(EQUIV) --config job.yaml > equiv.log 2>&1
	touch $$@
endef
