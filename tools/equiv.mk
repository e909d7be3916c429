# Equivalence of the synthesized and placed netlists with the RTL

ifndef RESULTS
$(error tools/equiv.mk needs RESULTS, SYNTH_DIR, RTL_FILES and DESIGN_DEFINES, so include it after the layout stages)
endif

.PHONY: equiv equiv-synth equiv-freeze

# eqcheck refuses any path through a symbolic link, and build/ is one
BUILD_REAL = $(shell readlink -m $(BUILD))
EQUIV_DIR = $(BUILD_REAL)/equiv
EQUIV_TOP = rmd
EQUIV_LIBS = $(shell readlink -m $(SLOW_LIB_FILE) $(SRAM_LIBS))
EQUIV_WALL_S = 540

# Both clocks are listed, which needs control_rule off. Glitches on clocks and resets, and the
# crossings between core_clk and ring_clk, are then left unchecked.
EQUIV_CLOCKS = core_clk ring_clk

# Scan held off
# scan_mode has to be held too, because it opens the clock gates that synthesis adds and the RTL lacks.
# The chain outputs are taken off both designs of the placed check.
SCAN_CONSTANTS = scan_en: 0, scan_mode: 0
SCAN_OUTPUTS = scan_out

empty :=
space := $(empty) $(empty)
comma := ,
quoted = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# Job folder $(1), netlist $(2), ports left out $(3), RTL $(4) and its defines $(5)
# eqcheck also refuses inputs in its working folder, so they go one folder below it.
define run_equiv
	rm -rf $(1)
	mkdir -p $(1)/in

	$(SYNTH_EXE) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(3)) \
	  $(addprefix -D ,$(5)) --threads $(NUM_CORES) --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(4)

	cp $(2) $(1)/in/netlist.v
	for port in $(3); do \
	  PORT=$$port perl -0pi -e '$$p = $$ENV{PORT}; s/,\s*\Q$$p\E(?=\s*[,)])//; s/\boutput\s*(\[[^\]]*\]\s*)?\Q$$p\E\s*;/wire $$1$$p;/' $(1)/in/netlist.v; \
	  grep -Eq "^\s*wire\s*(\[[0-9]+:[0-9]+\]\s*)?$$port\s*;" $(1)/in/netlist.v || { echo "equiv: $$port is still a port of the netlist"; exit 1; }; \
	done
	cp -r $(SYNTH_DIR)/hints $(1)/in/hints

	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(EQUIV_TOP)'" \
	  "verilog_design2_top: '$(EQUIV_TOP)'" \
	  "liberty_files: [$(call quoted,$(EQUIV_LIBS))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(call quoted,$(EQUIV_CLOCKS))]" \
	  "control_rule: off" \
	  "constants: {$(SCAN_CONSTANTS)}" \
	  "hints: ['in/hints']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  > $(1)/job.yaml

	cd $(1) && $(EQUIVALENCE_EXE) --config job.yaml
endef

# Synthesized netlist
# Synthesis ties scan_out low, as the RTL does, so here it is compared.
equiv-synth: $(SYNTH_DIR)/rmd.v
	$(call run_equiv,$(EQUIV_DIR)/synth,$(shell readlink -f $<),,$(RTL_FILES),$(DESIGN_DEFINES))

# Placed netlist
PLACED_NETLIST_SCRIPT = $(EQUIV_DIR)/write_placed_netlist.tcl

equiv: $(RESULTS)/3_place.odb
	mkdir -p $(EQUIV_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $(shell readlink -f $<) $(EQUIV_DIR)/placed.v > $(PLACED_NETLIST_SCRIPT)
	$(ROUTER_CMD) $(PLACED_NETLIST_SCRIPT)
	$(call run_equiv,$(EQUIV_DIR)/place,$(EQUIV_DIR)/placed.v,$(SCAN_OUTPUTS),$(RTL_FILES),$(DESIGN_DEFINES))

# 2-lane netlist against the frozen RTL
# The RTL was frozen again at the configuration ring's mend, from which both parts were laid out
# anew. The frozen sources are taken from git into the build folder and read in the order and
# with the defines of their own design file. The hints of the head's synthesis name the head's
# RTL, but they only guide the search.
FREEZE_COMMIT = 262a7ae
FREEZE_RTL = $(EQUIV_DIR)/freeze_rtl
FREEZE_FILES = $$(python3 -c 'import json, sys; print(*[sys.argv[2] + "/" + path for path in json.load(open(sys.argv[1]))["files"]])' \
  $(FREEZE_RTL)/design.json $(FREEZE_RTL))
FREEZE_DEFINES := $(shell git show $(FREEZE_COMMIT):design.json | python3 -c 'import json, sys; \
  print(*[f"{name}={value}" for name, value in (json.load(sys.stdin).get("defines") or {}).items()])')

equiv-freeze: $(SYNTH_DIR)/rmd.v
	test $(PART) = p60 || { echo "equiv-freeze: the frozen RTL is compared as the 2-lane part"; exit 1; }
	rm -rf $(FREEZE_RTL)
	mkdir -p $(FREEZE_RTL)
	git archive $(FREEZE_COMMIT) design.json rtl | tar -x -C $(FREEZE_RTL)
	$(call run_equiv,$(EQUIV_DIR)/freeze,$(shell readlink -f $<),,$(FREEZE_FILES),$(FREEZE_DEFINES))
