# Synthesis and layout of the rough-mode-decision block
#
#   make [PART=p30] synth | floorplan | place | cts | route | finish | gds | images | check
#   make [PART=p30] views | handoff-read | own-checks
#   make signoff | ci
#
# Results go to $(BUILD_DIR) (build/ is a link outside the repository), and those of the 720p30
# part to $(BUILD_DIR)/p30: the netlist to synth/, the layout's databases by step to layout/. A
# stage runs again when the content of its inputs changes, whatever their dates.

include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c

NUM_CORES = 4
export NUM_CORES

comma := ,

# Parts
# PART selects one of the two parts built from the same RTL: p60, the 2-lane part of release 2.0
# (design.json), and p30, the 720p30 part with one SATD lane (design_p30.json). Each part has its
# own layout, sign-off configurations and hand-off views. The 2-lane part builds in $(BUILD_DIR)
# itself, as it did before there were parts, and the 720p30 part in $(BUILD_DIR)/p30.
PART ?= p60
PARTS = p60 p30
export PART
BUILD_DIR ?= build
PART_BUILD_DIR_p60 = $(BUILD_DIR)
PART_BUILD_DIR_p30 = $(BUILD_DIR)/p30
$(foreach part,$(PARTS),$(eval BUILD_$(part) := $(abspath $(PART_BUILD_DIR_$(part)))))

ifeq ($(PART),p60)
DESIGN_JSON ?= design.json
SIGNOFF_CONFIGS = rmd rmd90
GRADES = rmd78 rmd90
VIEWS_NAME = rmd
else ifeq ($(PART),p30)
DESIGN_JSON ?= design_p30.json
SIGNOFF_CONFIGS = rmd_p30
GRADES = rmd_p30
VIEWS_NAME = rmd_p30
else
$(error PART is p60 or p30, not '$(PART)')
endif
BUILD := $(BUILD_$(PART))
HASH_DIR = $(BUILD)/hash

# Each sign-off configuration names its part's build folder as [vars] build, which every run is
# given, so that a build in another BUILD_DIR is judged as built
SIGNOFF_BUILD = -D build=$(PART_BUILD_DIR_$(PART))

# Defines of the design file, which every tool that reads the RTL is given
DESIGN_DEFINES := $(shell python3 -c 'import json, sys; \
  print(*[f"{name}={value}" for name, value in (json.load(open(sys.argv[1])).get("defines") or {}).items()])' $(DESIGN_JSON))

# Grades
# The 2-lane part's one layout, closed at the fast grade's period (the constraints' default),
# serves two grades: the standard grade at 78 MHz, signed off by signoff/rmd.toml, and the fast
# grade at 90 MHz, signed off by signoff/rmd90.toml. The 720p30 part has one grade, at 78 MHz,
# signed off by signoff/rmd_p30.toml. The constraints take the core period from CORE_PERIOD. Each
# grade's period is read from the functional mode of its sign-off configuration, so that the
# hand-off SDCs and the own power check use the period that sign-off judges. The hand-off names
# each grade's SDCs after the grade (rmd78_*.sdc, rmd90_*.sdc, rmd_p30_*.sdc).
GRADE_CONFIG_rmd78 = signoff/rmd.toml
GRADE_CONFIG_rmd90 = signoff/rmd90.toml
GRADE_CONFIG_rmd_p30 = signoff/rmd_p30.toml
config_period = $(shell python3 -c 'import sys, tomllib; print(*[mode["vars"]["CORE_PERIOD"] \
  for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] if mode["name"] == "func"])' $(1))
$(foreach grade,$(GRADES),$(eval GRADE_PERIOD_$(grade) := $(call config_period,$(GRADE_CONFIG_$(grade)))))
$(foreach grade,$(GRADES),$(if $(filter 1,$(words $(GRADE_PERIOD_$(grade)))),,\
  $(error $(GRADE_CONFIG_$(grade)) gives the functional mode no one CORE_PERIOD)))
GRADE_PERIODS = $(foreach grade,$(GRADES),$(grade):$(GRADE_PERIOD_$(grade)))

# The 2-lane part is built at the constraints' default period, its fast grade's. The 720p30 part is
# built at its one grade's, which synthesis, the flow and the checks read from CORE_PERIOD.
ifeq ($(PART),p30)
export CORE_PERIOD := $(GRADE_PERIOD_rmd_p30)
PART_SYNTH_SETTINGS = CORE_PERIOD=$(CORE_PERIOD)
endif

.PHONY: synth floorplan place cts route finish gds images check check-placed clean views handoff-read compliance ci \
  power-sources cell-accounting FORCE
FORCE:

# Content hashes
# The hash file of a stage is rewritten only when the hash of its inputs (files and settings)
# changes, so make sees a newer date only then. Each stage hashes the one before it as well.
define update_hash
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(2))'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(basename $(notdir $@)): inputs changed"; fi
endef

# Run-time views of the SRAMs
# The Liberty copies are the flow's. They set a 0.5 ns slew limit on every input pin, the
# macros' default, in place of the 0.04 ns on address and mask pins that no cell meets. Sign-off
# reads the kit's Liberty instead, lists the address and mask pins as macro pins and holds them
# to the SDC's limit. The LEF copies, which sign-off reads too, have an antenna gate area on
# every input pin, which the kit's LEF leaves out, and the met3 obstruction along the pin edges
# taken from the macro's GDS, where the kit's abstract blocks more than the layout holds.
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
export RUNTIME_VIEWS = $(BUILD)/views
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(RUNTIME_VIEWS)/$(macro)_TT_1p8V_25C.lib)
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(RUNTIME_VIEWS)/$(macro).lef)

$(RUNTIME_VIEWS)/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(dir $@)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^\( *\)direction *: *input *; *$$/&\n\1max_transition : 0.5 ;/' $< > $@
	test $$(grep -c 'max_transition : 0.5 ;' $@) -eq $$(grep -c 'direction *: *input' $<)

$(RUNTIME_VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef $(SRAM_DIR)/gds/%.gds flow/sram_abstract.py
	@mkdir -p $(dir $@)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@.antenna
	python3 flow/sram_abstract.py $@.antenna $(SRAM_DIR)/gds/$*.gds $@
	rm $@.antenna

# Synthesis
PDK_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
export SLOW_LIB_FILE = $(PDK_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export SRAM_LIB_FILES = $(SRAM_LIBS)
export SRAM_LEF_FILES = $(SRAM_LEFS)
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SYNTH_DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_1
export SDC_FILE = $(abspath constraints/rmd_func.sdc)
export SIGNOFF_SDC_HELPER = /opt/signoff/sdc.tcl

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SYNTH_DIR = $(BUILD)/synth
SYNTH_SETTINGS = $(SYNTH_CMD) $(SLOW_LIB_FILE) $(TECH_LEF) $(SC_LEF) $(SYNTH_DONT_USE) $(CLOCK_GATE_CELL) $(PART_SYNTH_SETTINGS)

$(HASH_DIR)/synth.sha: FORCE $(SRAM_LIBS) $(SRAM_LEFS)
	$(call update_hash,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SDC_FILE) $(SIGNOFF_SDC_HELPER) $(SRAM_LIBS) $(SRAM_LEFS),$(SYNTH_SETTINGS))

$(SYNTH_DIR)/rmd.v: $(HASH_DIR)/synth.sha
	rm -f $@
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) $(DESIGN_JSON) $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Layout stages
# The stock flow keeps its databases by step in $(RESULTS), with logs and reports below it. Its
# own make rules go by dates, so each stage is started by its do- target once the hashes say
# that it must run. Each stage's database is also written as DEF for the open tools.
RESULTS = $(BUILD)/layout
FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(RESULTS) RESULTS_DIR=$(RESULTS) \
  LOG_DIR=$(RESULTS)/logs REPORTS_DIR=$(RESULTS)/reports OBJECTS_DIR=$(RESULTS)/objects
FLOW_SETTINGS = $(FLOW_MAKE) $(NUM_CORES)
WRITE_DEF = $(ROUTER_CMD) $(FLOW_HOME)/scripts/write_def.tcl

define write_def
	ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(RESULTS)/$(1).def $(WRITE_DEF) > $(RESULTS)/logs/write_def_$(1).log
endef

$(HASH_DIR)/netlist.sha: FORCE $(HASH_DIR)/synth.sha
	$(call update_hash,$(HASH_DIR)/synth.sha flow/config.mk tools/tools.mk,)

$(RESULTS)/1_synth.odb: $(HASH_DIR)/netlist.sha | $(SYNTH_DIR)/rmd.v
	rm -f $@
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/rmd.v $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_DIR)/rmd.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

synth: $(RESULTS)/1_synth.odb

# Floorplan: outline, macros, pins, taps, grid and reserved met4 tracks
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/io.tcl flow/tapcell.tcl flow/pdn.tcl flow/rules.tcl flow/scan_swap.tcl

$(HASH_DIR)/floorplan.sha: FORCE $(HASH_DIR)/netlist.sha
	$(call update_hash,$(HASH_DIR)/netlist.sha $(FLOORPLAN_INPUTS),$(FLOW_SETTINGS))

$(RESULTS)/2_floorplan.odb: $(HASH_DIR)/floorplan.sha | $(RESULTS)/1_synth.odb
	rm -f $@
	$(FLOW) do-floorplan
	$(call write_def,2_floorplan)

floorplan: $(RESULTS)/2_floorplan.odb

# Placement: global placement, scan stitching, pins, repair and detailed placement
PLACE_INPUTS = flow/scan_stitch.tcl flow/rules.tcl

$(HASH_DIR)/place.sha: FORCE $(HASH_DIR)/floorplan.sha
	$(call update_hash,$(HASH_DIR)/floorplan.sha $(PLACE_INPUTS),$(FLOW_SETTINGS))

$(RESULTS)/3_place.odb: $(HASH_DIR)/place.sha | $(RESULTS)/2_floorplan.odb
	rm -f $@
	$(FLOW) do-place
	$(call write_def,3_place)

place: $(RESULTS)/3_place.odb

# Clock tree, with timing repair in the hook after it
CTS_INPUTS = flow/before_cts.tcl flow/cts.tcl flow/macro_diodes.tcl flow/rules.tcl flow/timing_report.tcl

$(HASH_DIR)/cts.sha: FORCE $(HASH_DIR)/place.sha
	$(call update_hash,$(HASH_DIR)/place.sha $(CTS_INPUTS),$(FLOW_SETTINGS))

$(RESULTS)/4_cts.odb: $(HASH_DIR)/cts.sha | $(RESULTS)/3_place.odb
	rm -f $@
	$(FLOW) do-cts
	$(call write_def,4_cts)

cts: $(RESULTS)/4_cts.odb

# Routing: global routes with antenna repair, stubs into the SRAM pins, detailed routes
ROUTE_INPUTS = flow/global_route.tcl flow/rules.tcl flow/after_global_route.tcl flow/macro_access.tcl flow/timing_report.tcl \
  flow/sram_met4.tcl \
  flow/reserved_tracks.py flow/antennas.tcl flow/eco_rules.tcl flow/port_buffers.tcl

# The rule ECO runs twice. The first pass reroutes with keepouts beside the supply shapes along
# every trunk. The second starts from its result with keepouts only along the trunks that it
# reroutes, which frees a trunk that the first pass's keepouts held to jogs off met3 and met4.
ECO_PASSES = 5_4_eco 5_5_eco

$(HASH_DIR)/route.sha: FORCE $(HASH_DIR)/cts.sha
	$(call update_hash,$(HASH_DIR)/cts.sha $(ROUTE_INPUTS),$(FLOW_SETTINGS) $(ECO_PASSES))

$(RESULTS)/5_route.odb: $(HASH_DIR)/route.sha | $(RESULTS)/4_cts.odb
	rm -f $@
	$(FLOW) do-route
	$(FLOW) RUN_SCRIPT=$(abspath flow/sram_met4.tcl) RUN_LOG_NAME_STEM=5_3_sram_met4 run
	for pass in $(ECO_PASSES); do \
	  $(FLOW) RUN_SCRIPT=$(abspath flow/eco_rules.tcl) RUN_LOG_NAME_STEM=$$pass run || exit 1; \
	done
	$(call write_def,5_route)
	python3 flow/reserved_tracks.py $(RESULTS)/5_route.def $(RESULTS)/reports/reserved_tracks.txt $(SRAM_LEFS)

route: $(RESULTS)/5_route.odb

# Fill and final reports, with timing on extracted parasitics
FINISH_INPUTS = flow/final_report.tcl flow/timing_report.tcl flow/fill_tracks.tcl

$(HASH_DIR)/finish.sha: FORCE $(HASH_DIR)/route.sha
	$(call update_hash,$(HASH_DIR)/route.sha $(FINISH_INPUTS),$(FLOW_SETTINGS))

$(RESULTS)/6_final.odb: $(HASH_DIR)/finish.sha | $(RESULTS)/5_route.odb
	rm -f $@
	$(FLOW) do-finish
	$(call write_def,6_final)

finish: $(RESULTS)/6_final.odb

# GDS merged with the SRAMs' own
# The stock technology file maps no layer for the DEF's metal fill, so a run-time copy maps it to
# the kit's fill layers. The stream is then edited in place: the fill moves into the top cell,
# and the port pins are drawn on the drawing datatype as well, where the wires of a top level can
# meet them.
KLAYOUT_CMD = klayout -b
KLAYOUT_TECH = $(RUNTIME_VIEWS)/sky130hd.lyt
FILL_LAYERS = 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'

$(KLAYOUT_TECH): $(PLATFORM_DIR)/sky130hd.lyt
	@mkdir -p $(dir $@)
	sed "s|')</layer-map>|';$(FILL_LAYERS))</layer-map>|" $< > $@
	grep -q "met5.FILL" $@

$(RESULTS)/6_final.gds: $(HASH_DIR)/finish.sha flow/gds_final.py $(KLAYOUT_TECH) | $(RESULTS)/6_final.odb
	rm -f $@
	$(FLOW) KLAYOUT_TECH_FILE=$(KLAYOUT_TECH) do-gds
	$(KLAYOUT_CMD) -rd gds=$@ -r flow/gds_final.py

gds: $(RESULTS)/6_final.gds

# Pictures for the documents: the placement and the final layout drawn from their DEF, and the
# global routes' use of each gcell from the router's guides. The 720p30 part's go to a folder of
# their own.
IMAGES_p60 = doc/images
IMAGES_p30 = doc/images/p30
IMAGES = $(IMAGES_$(PART))
IMAGE_CMD = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/images.tcl

# Cells are drawn only from about 1,200 pixels across; the routed layout needs fewer
images: $(RESULTS)/6_final.odb
	mkdir -p $(IMAGES)
	IMAGE_DEF=$(RESULTS)/3_place.def IMAGE_KIND=placement IMAGE_WIDTH=1200 IMAGE_FILE=$(IMAGES)/placement.png \
	  $(IMAGE_CMD) > $(RESULTS)/logs/image_placement.log
	IMAGE_DEF=$(RESULTS)/6_final.def IMAGE_KIND=layout IMAGE_WIDTH=800 IMAGE_FILE=$(IMAGES)/layout.png \
	  $(IMAGE_CMD) > $(RESULTS)/logs/image_layout.log
	python3 flow/congestion_map.py $(RESULTS)/route.guide $(RESULTS)/5_route.def $(IMAGES)/congestion.png $(SRAM_LEFS)

# Checks of the placed database, in each mode
MODES = func shift

check: $(RESULTS)/3_place.odb
	status=0; \
	for mode in $(MODES); do \
	  PLACED_DB=$(RESULTS)/3_place.odb CHECK_SDC=$(abspath constraints/rmd_$$mode.sdc) CHECK_LIBS="$(SLOW_LIB_FILE) $(SRAM_LIBS)" \
	    $(ROUTER_CMD) scripts/check_flow.tcl 2>&1 | tee $(BUILD)/check_flow_$$mode.log || status=1; \
	done; \
	exit $$status

# Only this flow's own folders: others keep scratch work beside them in build/
clean:
	rm -rf $(HASH_DIR) $(RUNTIME_VIEWS) $(SYNTH_DIR) $(RESULTS) $(BUILD)/check_flow_*.log

# Placed-design check of the floorplan and scan targets
check-placed: $(RESULTS)/3_place.odb
	PLACED_DESIGN=$(RESULTS)/3_place.odb SCAN_CHAIN_REPORT=$(RESULTS)/reports/scan_chains.txt MAX_ROUTING_LAYER=met4 \
	  $(ROUTER_CMD) scripts/check_placed.tcl 2>&1 | tee $(BUILD)/check_placed.log

# No path from ring_rst_n to the enables of the live table's clock gate in the synthesized netlist
.PHONY: check-ring-reset
check-ring-reset: $(SYNTH_DIR)/rmd.v
	CHECK_NETLIST=$(SYNTH_DIR)/rmd.v $(ROUTER_CMD) scripts/check_ring_reset.tcl 2>&1 | tee $(BUILD)/check_ring_reset.log

# Continuous integration: model tests, then for each part the bench with mutants (and coverage for
# the 2-lane part), the lock of every configuration, the flow through placement with its checks
# (for the 2-lane part at the constraints' default period, the fast grade's), equivalence of the
# placed netlist, the paths from ring_rst_n to the live table's clock gate in the synthesized
# netlist, and the early sign-off of each configuration on the placed DEF, each into a
# folder of its own; and the 2-lane netlist's equivalence with the frozen RTL. The
# function checks are the same in both grades of the 2-lane part, so they run once, in the
# standard grade's configuration.
# CI aims at 20 minutes. The function checks read only the RTL and the bench, so they run beside
# the layout of both parts, and the two layouts beside each other; each keeps NUM_CORES threads
# and a log of its own, printed whole once it ends. The target fails if any of them failed.
SIGNOFF_OUT = $(BUILD)/signoff
.PHONY: ci-function ci-layout ci-early

# Coverage of the 720p30 part counts from its RTL freeze (commit 7693a1c), so CI takes it
P30_RTL_FROZEN = yes
CI_FUNCTION_CHECKS_p60 = lock,design,bench,coverage,mutants
CI_FUNCTION_CHECKS_p30 = lock,design,bench,mutants$(if $(filter yes,$(P30_RTL_FROZEN)),$(comma)coverage)

ci:
	python3 -m pytest -q model/test_model.py
	signoff run signoff/rmd90.toml -D build=$(PART_BUILD_DIR_p60) --only lock --out $(BUILD_p60)/signoff/ci-lock-rmd90 \
	  -j $(NUM_CORES)
	mkdir -p $(BUILD_p60) $(BUILD_p30); \
	status=0; \
	$(MAKE) --no-print-directory ci-function > $(BUILD_p60)/ci-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory PART=p30 ci-layout > $(BUILD_p30)/ci-layout.log 2>&1 & part=$$!; \
	$(MAKE) --no-print-directory PART=p60 ci-layout || status=1; \
	wait $$part || status=1; \
	wait $$function || status=1; \
	echo "== layout of the 720p30 part"; \
	cat $(BUILD_p30)/ci-layout.log; \
	echo "== function checks"; \
	cat $(BUILD_p60)/ci-function.log; \
	exit $$status

# The parts are targets of their own, so that make -n ci prints them and runs none. The function
# checks of the two parts run one after the other, and both run even if the first fails.
ci-function:
	status=0; \
	$(MAKE) --no-print-directory PART=p60 ci-function-part || status=1; \
	$(MAKE) --no-print-directory PART=p30 ci-function-part || status=1; \
	exit $$status

.PHONY: ci-function-part
ci-function-part:
	signoff run signoff/$(firstword $(SIGNOFF_CONFIGS)).toml $(SIGNOFF_BUILD) --only $(CI_FUNCTION_CHECKS_$(PART)) \
	  --out $(SIGNOFF_OUT)/ci-function -j $(NUM_CORES)

ci-layout:
	$(MAKE) --no-print-directory place check check-placed check-ring-reset
	$(MAKE) --no-print-directory equiv
	$(if $(filter p60,$(PART)),$(MAKE) --no-print-directory equiv-freeze)
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$(RESULTS)/3_place.def $(WRITE_DEF) > $(BUILD)/write_def_ci.log
	$(MAKE) --no-print-directory ci-early

# The early sign-off of the part's configurations on the placed DEF, as it stands
ci-early:
	status=0; \
	pids=; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_BUILD) --early $(RESULTS)/3_place.def --out $(SIGNOFF_OUT)/ci-early-$$config \
	    -j $(NUM_CORES) > $(BUILD)/ci-early-$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "== early sign-off: signoff run signoff/$$config.toml --early $(RESULTS)/3_place.def"; \
	  cat $(BUILD)/ci-early-$$config.log; \
	done; \
	exit $$status

# Equivalence of the synthesized and placed netlists with the RTL
include tools/equiv.mk

# Hand-off views: abstract, netlist, and parasitics and a timing model for each corner, each
# corner in a session of its own so that no view takes another corner's delays. These serve both
# grades. The SDCs are then written from the final database with the port budgets resolved
# (Integration notes, Hand-off constraints), for each grade with its CORE_PERIOD, and named after
# the grade: one for each mode, for the netlist with SPEF (rmd78_func.sdc, rmd78_shift.sdc), and
# one for each corner of the functional mode, for the Liberty model (rmd78_func_ss_100C_1v60.sdc
# and so on). Each model session also writes, for every port under a latency-free bound, how far
# the model's arcs read above the netlist, and the model SDC of that corner lowers the port's
# bound, as the grade sets it, by that much. The excess is the difference between two slacks of
# the same paths under the same bound, so it does not follow the period (the sessions of both
# periods wrote the same excesses at every corner): the model SDCs of the two grades differ only
# where the period enters, as do the netlist SDCs.
#
# The 2-lane part's Liberty model is written under the fast grade's SDC (MODEL_GRADE), and serves
# both grades.
# The period enters none of its arcs: models written under the two grades' SDCs differ only in
# the SDC's slew limit, a tenth of the period, which becomes the max_transition of every input
# pin and the last point of every table's slew axis (1.11 ns against 1.28 ns); at the points
# that both share, every value is the same. The fast grade's limit is the tighter one and the one
# that the layout was closed to, so a chip of either grade that keeps it stays within what the
# block was built for, where the standard grade's would let a chip of the fast grade drive the
# block's inputs slower than the block was closed for. The 720p30 part has its one grade's.
VIEWS = $(BUILD)/views/$(VIEWS_NAME)
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEW_CORNERS = ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
HANDOFF_CORNERS = $(foreach entry,$(VIEW_CORNERS),$(firstword $(subst :, ,$(entry))))
MODEL_MODE = func
MODEL_GRADE_p60 = rmd90
MODEL_GRADE_p30 = rmd_p30
MODEL_GRADE = $(MODEL_GRADE_$(PART))
NODRIVE_SDC = $(RUNTIME_VIEWS)/rmd_$(MODEL_MODE)_nodrive.sdc
DRIVE_SDC = $(RUNTIME_VIEWS)/rmd_$(MODEL_MODE)_drive.sdc

views: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	rm -f $(VIEWS)/*.sdc $(VIEWS)/handoff_sdc_*.log $(RUNTIME_VIEWS)/rmd_$(MODEL_MODE)_bounds_*.txt
	sed '/set_driving_cell/d' constraints/rmd_$(MODEL_MODE).sdc > $(NODRIVE_SDC)
	grep '^set_driving_cell' constraints/rmd_$(MODEL_MODE).sdc > $(DRIVE_SDC)
	for entry in $(VIEW_CORNERS); do \
	  corner=$${entry%%:*}; rc=$${entry##*:}; \
	  FINAL_DB=$(RESULTS)/6_final.odb VIEWS_OUT=$(VIEWS) VIEW_CORNER=$$corner \
	  VIEW_LIB=$(PDK_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib VIEW_RC_RULES=$(RC_RULES).$$rc.calibre \
	  CORE_PERIOD=$(GRADE_PERIOD_$(MODEL_GRADE)) VIEW_SDC=$(NODRIVE_SDC) VIEW_DRIVE_SDC=$(DRIVE_SDC) \
	  VIEW_BOUNDS=$(RUNTIME_VIEWS)/rmd_$(MODEL_MODE)_bounds_$$corner.txt \
	    $(ROUTER_CMD) flow/views.tcl > $(VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/rmd.gds
	for entry in $(GRADE_PERIODS); do \
	  grade=$${entry%%:*}; period=$${entry##*:}; \
	  for mode in $(MODES); do \
	    model_corners=; \
	    if [ $$mode = $(MODEL_MODE) ]; then model_corners="$(HANDOFF_CORNERS)"; fi; \
	    FINAL_DB=$(RESULTS)/6_final.odb VIEWS_OUT=$(VIEWS) MODE_SDC=$(abspath constraints/rmd_$$mode.sdc) \
	    CORE_PERIOD=$$period HANDOFF_NAME=$$grade \
	    VIEW_CORNERS="$(HANDOFF_CORNERS)" MODEL_CORNERS="$$model_corners" CORNER_LIB_DIR=$(PDK_LIB_DIR) \
	    BOUNDS_DIR=$(RUNTIME_VIEWS) \
	      $(ROUTER_CMD) flow/handoff_sdc.tcl > $(VIEWS)/handoff_sdc_$${grade}_$$mode.log 2>&1 \
	      || { tail -3 $(VIEWS)/handoff_sdc_$${grade}_$$mode.log; exit 1; }; \
	  done; \
	done

# The hand-off views read as a chip reads them, for each grade and one corner a session: the
# netlist with its SPEF and the grade's SDC of each mode, then the LEF with the Liberty model and
# the grade's model SDC, whose port slacks are compared with the netlist's under the grade's
# functional SDC. Any read that fails, warns or finds a file missing fails the target, and so
# does a port check that the model reads more than 10 ps better than the netlist. Each grade's
# reads go to a folder of their own, and compare.txt gathers the comparisons of both.
HANDOFF_READ = $(BUILD)/handoff_read

handoff-read: views
	rm -rf $(HANDOFF_READ)
	for grade in $(GRADES); do \
	  mkdir -p $(HANDOFF_READ)/$$grade; \
	  for corner in $(HANDOFF_CORNERS); do \
	    for read in netlist:func netlist:shift model:$(MODEL_MODE); do \
	      kind=$${read%%:*}; mode=$${read##*:}; name=$${kind}_$${mode}_$$corner; \
	      HANDOFF_DIR=$(VIEWS) READ_GRADE=$$grade READ_CORNER=$$corner READ_KIND=$$kind READ_MODE=$$mode \
	      CORNER_LIB_DIR=$(PDK_LIB_DIR) READ_SLACKS=$(HANDOFF_READ)/$$grade/$$name.slacks \
	        $(ROUTER_CMD) scripts/handoff_read.tcl > $(HANDOFF_READ)/$$grade/$$name.log 2>&1 \
	        || { tail -3 $(HANDOFF_READ)/$$grade/$$name.log; exit 1; }; \
	    done; \
	  done; \
	done
	{ printf '%-6s %-14s %-14s %-4s %-6s %8s %8s %9s %9s\n' grade corner ports dir check netlist model worst largest; \
	  cat $(foreach grade,$(GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_READ)/$(grade)/compare_$(corner).txt)); } \
	  | tee $(HANDOFF_READ)/compare.txt

# Compliance report of the routed database with the three manufacturability rules, in full, into
# the hand-off folder
compliance: $(RESULTS)/6_final.odb
	mkdir -p $(VIEWS)
	ROUTED_DESIGN=$(RESULTS)/6_final.odb RULES_REPORT=$(VIEWS)/rmd_compliance.txt \
	  $(ROUTER_CMD) scripts/check_rules.tcl 2>&1 | tee $(BUILD)/compliance.log

# Supply feed points for the sign-off's drop analysis: both ends of the met5 straps at the west
# and east edges, where the chip's met5 meets them. Each part has its own file.
POWER_SOURCES_p60 = signoff/power_sources.toml
POWER_SOURCES_p30 = signoff/power_sources_p30.toml

power-sources: $(RESULTS)/6_final.odb
	python3 scripts/power_sources.py $(RESULTS)/6_final.def $(POWER_SOURCES_$(PART))

# Cells that the layout adds to the synthesized netlist, by stage, origin and kind, with each
# cell's power from the sign-off run of the same build
CELL_STAGES = 1_synth 2_1_floorplan 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt 5_2_route 6_final
CELLS = $(BUILD)/cells

cell-accounting: $(RESULTS)/6_final.odb
	mkdir -p $(CELLS)
	for stage in $(CELL_STAGES); do \
	  STAGE_DB=$(RESULTS)/$$stage.odb CELL_DUMP_DIR=$(CELLS) $(ROUTER_CMD) scripts/cell_dump.tcl > $(CELLS)/$$stage.log || exit 1; \
	done
	@test -f $(SIGNOFF_RUN)/power/instances.tsv || echo "cell-accounting: no sign-off run in $(SIGNOFF_RUN), so no power"
	python3 scripts/cell_accounting.py $(CELLS) $(wildcard $(SIGNOFF_RUN)/power/instances.tsv) | tee $(CELLS)/accounting.txt

# Tables of the integration notes, from a finished build and its views
# The target reads the build as it stands and starts no stage of it, so run make views first.
# BUILD_LABEL names the build in the tables. It defaults to the commit at HEAD, from which the
# release build is made. The tables are of one grade, INTEGRATION_GRADE, the part's first (the
# standard one of the 2-lane part) unless set: its limits give the SRAM power estimates and its
# period the SRAM paths' slacks. The 720p30 part's tables go to a folder of their own.
INTEGRATION_TABLES_p60 = doc/generated
INTEGRATION_TABLES_p30 = doc/generated/p30
BUILD_LABEL ?= build of $(shell git rev-parse --short HEAD)
INTEGRATION_GRADE = $(firstword $(GRADES))
GRADE_LIMITS_rmd78 = signoff/rmd.limits.toml
GRADE_LIMITS_rmd90 = signoff/rmd90.limits.toml
GRADE_LIMITS_rmd_p30 = signoff/rmd_p30.limits.toml
.PHONY: integration-tables

integration-tables:
	ROUTER_CMD="$(ROUTER_CMD)" CORNERS="$(HANDOFF_CORNERS)" LIMITS=$(abspath $(GRADE_LIMITS_$(INTEGRATION_GRADE))) \
	  HANDOFF_DIR=$(VIEWS) \
	  scripts/integration_tables.sh $(BUILD) $(INTEGRATION_TABLES_$(PART)) $(BUILD)/integration "$(BUILD_LABEL)"

# The project's own checks of the final layout
OWN = $(BUILD)/own
# The cell accounting takes its power from the sign-off run of the part's first configuration (the
# standard grade's for the 2-lane part)
SIGNOFF_RUN = $(SIGNOFF_OUT)/$(firstword $(SIGNOFF_CONFIGS))

own-rules: $(RESULTS)/6_final.odb
	mkdir -p $(OWN)
	ROUTED_DESIGN=$(RESULTS)/6_final.odb $(ROUTER_CMD) scripts/check_rules.tcl 2>&1 | tee $(OWN)/rules.log

own-clock: views
	mkdir -p $(OWN)
	ROUTED_DESIGN=$(RESULTS)/6_final.odb SRAM_LIB_FILES="$(SRAM_LIBS)" \
	  SLOW_SPEF=$(VIEWS)/rmd_ss_100C_1v60.spef FAST_SPEF=$(VIEWS)/rmd_ff_n40C_1v95.spef \
	  $(ROUTER_CMD) scripts/check_clock.tcl 2>&1 | tee $(OWN)/clock.log

# Worst slew at the SRAM pins by group, at ss and ff
.PHONY: sram-slew
sram-slew: views
	mkdir -p $(OWN)
	ROUTED_DESIGN=$(RESULTS)/6_final.odb SRAM_LIB_FILES="$(SRAM_LIBS)" \
	  SLOW_SPEF=$(VIEWS)/rmd_ss_100C_1v60.spef FAST_SPEF=$(VIEWS)/rmd_ff_n40C_1v95.spef \
	  $(ROUTER_CMD) scripts/sram_slew.tcl 2>&1 | tee $(OWN)/sram_slew.log

own-scan: views
	mkdir -p $(OWN)
	SIM="$(SIM)" scripts/scan_shift.sh $(DESIGN_JSON) $(VIEWS)/rmd.v $(RESULTS)/reports/scan_chains.txt $(OWN)/scan \
	  2>&1 | tee $(OWN)/scan.log

own-xcheck:
	mkdir -p $(OWN)
	SIM="$(SIM)" scripts/xcheck.sh $(DESIGN_JSON) $(OWN)/xcheck 2>&1 | tee $(OWN)/xcheck.log

own-idle:
	mkdir -p $(OWN)
	SIM="$(SIM)" scripts/idle_check.sh $(DESIGN_JSON) $(OWN)/idle 2>&1 | tee $(OWN)/idle.log

# Idle against full-load power, with the workload's activity on the final netlist
# The workload runs at the period of OWN_POWER_GRADE, and the power check reads the functional
# SDC with the same CORE_PERIOD, so that the clock pins and the simulated activity run at one
# rate. The check is made at the standard grade, 78 MHz in both parts, the clock that the
# requirements set. On the 2.0 layout the idle share is the same at both grades (4.7%, run 017):
# idle power is almost all clock power ahead of the closed gates, and it follows the clock as the
# load power does. OWN_POWER_GRADE=rmd90 gives the fast grade's figures.
OWN_POWER_GRADE = $(firstword $(GRADES))
OWN_POWER_PERIOD = $(GRADE_PERIOD_$(OWN_POWER_GRADE))

own-power: views
	mkdir -p $(OWN)
	VERILATE="$(VERILATE)" WORKLOAD_PERIOD=$(OWN_POWER_PERIOD) \
	  scripts/workload_saif.sh $(DESIGN_JSON) $(VIEWS)/rmd.v $(OWN)/saif 2>&1 | tee $(OWN)/saif.log
	POWER_DESIGN=$(RESULTS)/6_final.odb SRAM_LIB_FILES="$(SRAM_LIBS)" SPEF_FILE=$(VIEWS)/rmd_tt_025C_1v80.spef \
	  CORE_PERIOD=$(OWN_POWER_PERIOD) WORKLOAD_ACTIVITY=$(OWN)/saif/workload.saif ACTIVITY_SCOPE=power_top/bench/dut \
	  $(ROUTER_CMD) scripts/power_check.tcl 2>&1 | tee $(OWN)/power.log

# Capture distance and the other placed-design checks on the final database
own-capture: $(RESULTS)/6_final.odb
	mkdir -p $(OWN)
	PLACED_DESIGN=$(RESULTS)/6_final.odb SCAN_CHAIN_REPORT=$(RESULTS)/reports/scan_chains.txt MAX_ROUTING_LAYER=met4 \
	  $(ROUTER_CMD) scripts/check_placed.tcl 2>&1 | tee $(OWN)/capture.log

# The 720p30 part's proof that the reference fetch loses nothing where it skips the store copy,
# which answers a mutant that the bench cannot see (Verification notes, 720p30 part); both tasks,
# the proof and the cover of the skipped advances, must pass
own-proof:
	mkdir -p $(OWN)
	sby -f --prefix $(OWN)/reference_copy tests/idle/reference_copy.sby 2>&1 | tee $(OWN)/proof.log

OWN_CHECKS_p60 = own-rules own-clock own-scan own-xcheck own-idle own-power own-capture
OWN_CHECKS_p30 = $(OWN_CHECKS_p60) own-proof
OWN_CHECKS = $(OWN_CHECKS_$(PART))
.PHONY: own-rules own-clock own-scan own-xcheck own-idle own-power own-capture own-proof own-checks

# Every own check runs, and the target fails if any failed. The views are built once, before the
# checks, which then read them as built.
own-checks: views
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -o views $$check || status=1; done; \
	exit $$status

# Sign-off of both parts
# The layouts of both parts are built to GDS with their views, side by side. The project's own
# checks of each layout then start in the background, and the three sign-off configurations run
# one after another beside them: the 720p30 part (signoff/rmd_p30.toml, into
# $(BUILD_p30)/signoff/rmd_p30), the 2-lane part's standard grade (signoff/rmd.toml, into
# $(BUILD_p60)/signoff/rmd) and its fast grade (signoff/rmd90.toml). One sign-off of the 2-lane
# part alone peaked at 23.3 GB with four jobs (run 020a), so three at once could pass the
# machine's 47 GB, and a run ended by memory is a failed run. Every job gets this call's NUM_CORES, which
# is part of the stages' hashes. Each job writes its log to PART_BUILD/JOB.log, and the target
# prints the verdict lines of each and fails if any job failed. SIGNOFF_FLAGS goes to every
# sign-off run: --record renews runs/signoff.csv, and a release (--release) compares with it.
SIGNOFF_FLAGS ?=
SIGNOFF_RUNS = $(addprefix signoff-,$(SIGNOFF_CONFIGS))
SIGNOFF_SEQUENCE = p30:signoff-rmd_p30 p60:signoff-rmd p60:signoff-rmd90
OWN_CHECK_JOBS = p60:own-checks p30:own-checks
SIGNOFF_JOBS = $(SIGNOFF_SEQUENCE) $(OWN_CHECK_JOBS)
PART_MAKE = $(MAKE) --no-print-directory NUM_CORES=$(NUM_CORES)
.PHONY: signoff signoff-rmd signoff-rmd90 signoff-rmd_p30

signoff:
	mkdir -p $(foreach part,$(PARTS),$(BUILD_$(part)))
	status=0; \
	pids=; \
	for part in $(PARTS); do \
	  build=$(BUILD_p60); [ $$part = p60 ] || build=$(BUILD_p30); \
	  $(PART_MAKE) PART=$$part views > $$build/views.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 20 $(BUILD_p60)/views.log $(BUILD_p30)/views.log; exit 1; fi
	status=0; \
	pids=; \
	for job in $(OWN_CHECK_JOBS); do \
	  part=$${job%%:*}; target=$${job##*:}; \
	  build=$(BUILD_p60); [ $$part = p60 ] || build=$(BUILD_p30); \
	  $(PART_MAKE) PART=$$part -o views $$target > $$build/$$target.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for job in $(SIGNOFF_SEQUENCE); do \
	  part=$${job%%:*}; target=$${job##*:}; \
	  build=$(BUILD_p60); [ $$part = p60 ] || build=$(BUILD_p30); \
	  $(PART_MAKE) PART=$$part -o views $$target > $$build/$$target.log 2>&1 || status=1; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for job in $(SIGNOFF_JOBS); do \
	  part=$${job%%:*}; target=$${job##*:}; \
	  build=$(BUILD_p60); [ $$part = p60 ] || build=$(BUILD_p30); \
	  echo "== $$part $$target"; grep -h '^SIGNOFF\|^PASS\|^FAIL\|^ERROR\|PASS$$\|FAIL$$' $$build/$$target.log || true; \
	done; \
	exit $$status

# One sign-off configuration of the part, reading the layout and views as built
$(SIGNOFF_RUNS): signoff-%:
	signoff run signoff/$*.toml $(SIGNOFF_BUILD) --out $(SIGNOFF_OUT)/$* -j $(NUM_CORES) $(SIGNOFF_FLAGS)
