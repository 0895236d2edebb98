# ==============================================================================
# Makefile : mau_cluster layout flow from netlist to GDS
# ==============================================================================

include tools/tools.mk

.DEFAULT_GOAL := layout

# The base level builds in build/layout, the compact derivative in
# build/compact/layout. Both take the one synthesized netlist.
LEVEL       ?= mau_cluster
LEVELS      := mau_cluster mau_cluster_compact
LEVEL_BUILD := $(if $(filter mau_cluster,$(LEVEL)),build,build/$(patsubst mau_cluster_%,%,$(LEVEL)))
LEVEL_FILE  := flow/settings/levels/$(LEVEL).tcl
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
export LEVEL

NETLIST     ?= build/synth/mau_cluster.v
SDC         ?= constraints/func.sdc
TEST_SDC    ?= constraints/capture.sdc
LAYOUT      ?= $(LEVEL_BUILD)/layout
PICTURE     ?= $(LAYOUT)/mau_cluster_placed.png
VIEWS       := $(LAYOUT)/views

export LAYOUT_DIR := $(LAYOUT)
export NETLIST
export SDC
export TEST_SDC

SETTINGS    := flow/load.tcl flow/settings/common.tcl $(LEVEL_FILE) $(PNR_HOOKS)
LATE_SETTINGS := $(SETTINGS) flow/corners.tcl flow/settings/scan.tcl
SDC_FILES   := $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc))

# Run one stage script into its log, and show the end of the log on failure.
# Files named in the fourth argument are removed on failure, so that a stage
# whose first session wrote its database is run again whole.
define run_stage
	@mkdir -p $(LAYOUT)
	@echo "== $(1)"
	@start=$$(date +%s); \
	if $(3) $(PNR) $(2) > $(LAYOUT)/$(1).log 2>&1; then \
	  echo "   $(1): $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT)/times.txt; \
	else \
	  grep -h "FLOW-FAIL\|ERROR" $(LAYOUT)/$(1).log | head -40; tail -5 $(LAYOUT)/$(1).log; \
	  rm -f $(4); echo "   $(1) failed, log in $(LAYOUT)/$(1).log"; exit 1; \
	fi
endef

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A step's database depends on a stamp beside it, not on its inputs. The stamp
# holds the checksums of the input files and of the stamps of the databases
# read, and the values of STAMP_VARIABLES. It is rewritten only when that
# content differs, so a new checkout or a touch redoes nothing. Paths in it are
# relative to the checkout and the layout folder, so that a copied build
# folder keeps its stamps. The lines also run under make -n, which therefore
# lists only the steps whose inputs changed, and updates their stamps.
stamp_files = $(filter-out FORCE %.odb %.def,$^) $(sort $(addsuffix .md5,$(basename $(filter %.odb %.def,$^))))

%.md5: FORCE
	+@mkdir -p $(@D)
	+@new=$@.$$$$.new; \
	md5sum $(stamp_files) > $$new; \
	sed -i 's|  $(CURDIR)/|  |; s|  $(LAYOUT)/|  |' $$new; \
	$(foreach name,$(STAMP_VARIABLES),echo '$(name)=$($(name))' >> $$new;) \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "== $(@F) changed"; fi

FORCE:

.PHONY: layout floorplan scan_swap pdn place stitch spares cts groute route eco finish gds views final ir congestion check constraints-check picture ci-place clean-layout

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

layout:    $(LAYOUT)/5_place.odb
floorplan: $(LAYOUT)/1_floorplan.odb
scan_swap: $(LAYOUT)/2_scan_swap.odb
pdn:       $(LAYOUT)/3_pdn.odb
place:     $(LAYOUT)/4_place.odb
stitch:    $(LAYOUT)/5_place.odb
spares:    $(LAYOUT)/5_spares.odb
cts:       $(LAYOUT)/6_scan_hold.odb
groute:    $(LAYOUT)/7_groute.odb
route:     $(LAYOUT)/8_route.odb
eco:       $(LAYOUT)/8_eco.odb
finish:    $(LAYOUT)/final.odb
gds:       $(LAYOUT)/final.gds
views:     $(VIEWS)/$(DESIGN_TOP)_slow.lib $(VIEWS)/$(DESIGN_TOP)_fast.lib
final:     gds views

# Synthesis inputs, for the rules in tools/tools.mk. The metal ECO's
# sources are the design's RTL, model and bench with the patches of eco/
# applied, in a copy under build/eco.
ECO_DIR       := build/eco
ECO_LAYOUT    := $(ECO_DIR)/layout
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_DESIGN    := $(ECO_DIR)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/,$(RTL_FILES))

$(SYNTH_DIR)/$(DESIGN_TOP).md5: tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc)
$(SYNTH_DIR)/$(DESIGN_TOP).md5: private STAMP_VARIABLES := SYNTH_SDC
$(ECO_SYNTH_DIR)/$(DESIGN_TOP).md5: tools/synth.tcl $(ECO_RTL_FILES) $(wildcard constraints/*.sdc)
$(ECO_SYNTH_DIR)/$(DESIGN_TOP).md5: private STAMP_VARIABLES := SYNTH_SDC

$(LAYOUT)/1_floorplan.md5: flow/floorplan.tcl flow/settings/floorplan.tcl flow/settings/pins.tcl $(SETTINGS) $(NETLIST) $(SDC_FILES)
$(LAYOUT)/1_floorplan.md5: private STAMP_VARIABLES := NETLIST SDC
$(LAYOUT)/1_floorplan.odb: $(LAYOUT)/1_floorplan.md5
	$(call run_stage,1_floorplan,flow/floorplan.tcl)

$(LAYOUT)/2_scan_swap.md5: flow/scan_swap.tcl flow/settings/scan.tcl $(SETTINGS) $(LAYOUT)/1_floorplan.odb
$(LAYOUT)/2_scan_swap.odb: $(LAYOUT)/2_scan_swap.md5
	$(call run_stage,2_scan_swap,flow/scan_swap.tcl)

$(LAYOUT)/3_pdn.md5: flow/pdn.tcl flow/settings/pdn.tcl $(SETTINGS) $(LAYOUT)/2_scan_swap.odb
$(LAYOUT)/3_pdn.odb: $(LAYOUT)/3_pdn.md5
	$(call run_stage,3_pdn,flow/pdn.tcl)

$(LAYOUT)/4_place.md5: flow/place.tcl flow/settings/place.tcl flow/settings/route.tcl $(SETTINGS) $(LAYOUT)/3_pdn.odb
$(LAYOUT)/4_place.odb: $(LAYOUT)/4_place.md5
	$(call run_stage,4_place,flow/place.tcl)

$(LAYOUT)/5_place.md5: flow/scan_stitch.tcl flow/settings/scan.tcl flow/settings/place.tcl flow/settings/route.tcl $(SETTINGS) $(LAYOUT)/4_place.odb
$(LAYOUT)/5_place.odb: $(LAYOUT)/5_place.md5
	$(call run_stage,5_place,flow/scan_stitch.tcl)

$(LAYOUT)/5_spares.md5: flow/spares.tcl flow/settings/spares.tcl flow/settings/floorplan.tcl $(SETTINGS) $(LAYOUT)/5_place.odb
$(LAYOUT)/5_spares.odb: $(LAYOUT)/5_spares.md5
	$(call run_stage,5_spares,flow/spares.tcl)

$(LAYOUT)/6_cts.md5: flow/cts.tcl flow/settings/cts.tcl flow/settings/spares.tcl $(LATE_SETTINGS) $(LAYOUT)/5_spares.odb
$(LAYOUT)/6_cts.odb: $(LAYOUT)/6_cts.md5
	$(call run_stage,6_cts,flow/cts.tcl)

$(LAYOUT)/6_scan_hold.md5: flow/scan_hold.tcl flow/settings/cts.tcl $(LATE_SETTINGS) $(TEST_SDC) $(LAYOUT)/6_cts.odb
$(LAYOUT)/6_scan_hold.md5: private STAMP_VARIABLES := TEST_SDC
$(LAYOUT)/6_scan_hold.odb: $(LAYOUT)/6_scan_hold.md5
	$(call run_stage,6_scan_hold,flow/scan_hold.tcl)

$(LAYOUT)/7_groute.md5: flow/groute.tcl flow/settings/route.tcl flow/settings/cts.tcl flow/settings/spares.tcl $(LATE_SETTINGS) \
                     $(LAYOUT)/6_scan_hold.odb
$(LAYOUT)/7_groute.odb: $(LAYOUT)/7_groute.md5
	$(call run_stage,7_groute,flow/groute.tcl)

$(LAYOUT)/8_route.md5: flow/route.tcl flow/settings/route.tcl $(LATE_SETTINGS) $(LAYOUT)/7_groute.odb
$(LAYOUT)/8_route.odb: $(LAYOUT)/8_route.md5
	$(call run_stage,8_route,flow/route.tcl)

$(LAYOUT)/8_eco.md5: flow/eco.tcl flow/settings/eco.tcl flow/settings/route.tcl flow/settings/finish.tcl $(LATE_SETTINGS) $(LAYOUT)/8_route.odb
$(LAYOUT)/8_eco.odb: $(LAYOUT)/8_eco.md5
	$(call run_stage,8_eco,flow/eco.tcl)
	$(call run_stage,8_eco_test,flow/eco.tcl,ECO_PASS=test,$@)

ifeq ($(ECO_BASE),)
$(LAYOUT)/final.md5: flow/finish.tcl flow/final_files.tcl flow/settings/finish.tcl flow/settings/spares.tcl $(LATE_SETTINGS) \
                     $(LAYOUT)/8_eco.odb
$(LAYOUT)/final.odb $(LAYOUT)/final.def &: $(LAYOUT)/final.md5
	$(call run_stage,9_finish,flow/finish.tcl)
else
# In a metal ECO's layout folder the final database is the base layout's
# final one with the change made in metal, and the GDS and views follow it
$(LAYOUT)/final.md5: flow/metal_eco.tcl flow/final_files.tcl flow/settings/metal_eco.tcl flow/settings/spares.tcl \
                     flow/settings/finish.tcl flow/settings/route.tcl \
                     $(LATE_SETTINGS) $(ECO_BASE)/final.odb
$(LAYOUT)/final.odb $(LAYOUT)/final.def &: $(LAYOUT)/final.md5
	$(call run_stage,metal_eco,flow/metal_eco.tcl,BASE_LAYOUT_DIR=$(ECO_BASE))
endif

# ------------------------------------------------------------------------------
# GDS and hand-off views
# ------------------------------------------------------------------------------

STREAM_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(ASAP7)/lef/$(macro).lef)
STREAM_GDS  := $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LAYOUT)/gds.md5: flow/stream.py $(LAYOUT)/final.def
$(LAYOUT)/final.gds: $(LAYOUT)/gds.md5
	@echo "== gds"
	@start=$$(date +%s); \
	if klayout -zz -r flow/stream.py -rd def_file=$(LAYOUT)/final.def -rd gds_file=$@ \
	     -rd tech_file=$(ASAP7)/KLayout/asap7.lyt -rd top=$(DESIGN_TOP) \
	     -rd lef_files="$(STREAM_LEFS)" -rd cell_gds="$(STREAM_GDS)" > $(LAYOUT)/gds.log 2>&1; then \
	  echo "   gds: $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT)/times.txt; \
	else \
	  tail -5 $(LAYOUT)/gds.log; rm -f $@; exit 1; \
	fi

# The netlists and parasitics come from the finish step. The views below are
# written from its database, each in a session of its own, and checked.
VIEW_MODES      := func shift capture bist
VIEW_CHECKS     := $(LAYOUT)/views_lef_check.rpt $(LAYOUT)/views_liberty_check.rpt
COMMITTED_VIEWS := $(DESIGN_TOP).lef $(DESIGN_TOP)_slow.lib $(DESIGN_TOP)_fast.lib
VIEWS_COMMITTED := $(if $(filter mau_cluster,$(LEVEL)),views,views/$(LEVEL))

views: $(VIEWS)/$(DESIGN_TOP).lef $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN_TOP)_$(mode).sdc) $(VIEW_CHECKS)

$(LAYOUT)/views_lef.md5: flow/abstract.tcl flow/view_procs.tcl flow/settings/finish.tcl $(SETTINGS) $(LAYOUT)/final.odb
$(VIEWS)/$(DESIGN_TOP).lef: $(LAYOUT)/views_lef.md5
	$(call run_stage,views_lef,flow/abstract.tcl)

$(LAYOUT)/views_lef_check.md5: flow/lef_check.tcl flow/settings/floorplan.tcl flow/settings/route.tcl $(VIEWS)/$(DESIGN_TOP).lef
$(LAYOUT)/views_lef_check.rpt: $(LAYOUT)/views_lef_check.md5
	$(call run_stage,views_lef_check,flow/lef_check.tcl)

$(LAYOUT)/views_sdc.md5: flow/mode_sdc.tcl flow/view_procs.tcl flow/settings/finish.tcl $(SDC_FILES) $(LATE_SETTINGS) $(LAYOUT)/final.odb
$(VIEWS)/$(DESIGN_TOP)_%.sdc: $(LAYOUT)/views_sdc.md5
	$(call run_stage,views_sdc_$*,flow/mode_sdc.tcl,VIEW_MODE=$*)

$(LAYOUT)/views.md5: flow/views.tcl flow/view_procs.tcl flow/settings/finish.tcl $(LATE_SETTINGS) $(LAYOUT)/final.odb \
                     $(VIEWS)/$(DESIGN_TOP)_func.sdc

# One session for each corner, so that each view holds its own corner alone
$(VIEWS)/$(DESIGN_TOP)_%.lib: $(LAYOUT)/views.md5
	$(call run_stage,views_$*,flow/views.tcl,VIEW_CORNER=$*)

$(LAYOUT)/views_liberty_check.md5: flow/liberty_check.py $(VIEWS)/$(DESIGN_TOP)_slow.lib $(VIEWS)/$(DESIGN_TOP)_fast.lib
$(LAYOUT)/views_liberty_check.rpt: $(LAYOUT)/views_liberty_check.md5
	@echo "== views_liberty_check"
	@python3 flow/liberty_check.py --slow $(VIEWS)/$(DESIGN_TOP)_slow.lib --fast $(VIEWS)/$(DESIGN_TOP)_fast.lib \
	  --report $@ > $(LAYOUT)/views_liberty_check.log 2>&1 \
	  || { grep -h "^FAULT\|FAIL" $(LAYOUT)/views_liberty_check.log | head -20; exit 1; }

# Copy the checked LEF and timing views into views/, where they are
# committed, after a final run
.PHONY: views-commit
views-commit: views
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) $(VIEWS_COMMITTED)/

# ------------------------------------------------------------------------------
# Reports and checks
# ------------------------------------------------------------------------------

ir: $(LAYOUT)/3_pdn.odb flow/ir.tcl flow/drop.tcl flow/settings/pdn.tcl
	$(call run_stage,ir,flow/ir.tcl)
	@grep -h "^drop\|^power" $(LAYOUT)/ir.log

congestion: $(LAYOUT)/5_place.odb flow/congestion.tcl
	$(call run_stage,congestion,flow/congestion.tcl)
	@sed -n '/Final congestion report/,/^Total/p' $(LAYOUT)/congestion.log

check: $(LAYOUT)/5_place.odb scripts/floorplan_check.tcl
	$(call run_stage,floorplan_check,scripts/floorplan_check.tcl)
	@grep -h "^check\|^  \|^floorplan" $(LAYOUT)/floorplan_check.log

# Every mode's constraints through the flow's reader, one session a mode
CHECK_SDCS ?= constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/bist.sdc

constraints-check: $(LAYOUT)/5_place.odb scripts/constraints_check.tcl
	@status=0; \
	for sdc in $(CHECK_SDCS); do \
	  name=$$(basename $$sdc .sdc); \
	  if CHECK_SDC=$$sdc $(PNR) scripts/constraints_check.tcl > $(LAYOUT)/constraints_$$name.log 2>&1; then \
	    echo "check constraints_$$name PASS  $$(grep -h '^constraints:' $(LAYOUT)/constraints_$$name.log)"; \
	  else \
	    echo "check constraints_$$name FAIL  log in $(LAYOUT)/constraints_$$name.log"; \
	    grep -h "FLOW-FAIL" $(LAYOUT)/constraints_$$name.log | head -10; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Worst paths of each group and the endpoint slack histogram of a stage,
# and the SRAM clock pins against the registers on the routed layout
PATHS_DB     ?= $(LAYOUT)/6_scan_hold.odb
PATHS_REPORT ?= $(LAYOUT)/path_groups.rpt

.PHONY: path-groups sram-offsets
path-groups: scripts/path_groups.tcl
	PATHS_DB=$(PATHS_DB) PATHS_REPORT=$(PATHS_REPORT) $(PNR) scripts/path_groups.tcl > $(LAYOUT)/path_groups.log 2>&1
	@sed -n '/=== endpoint/,$$p' $(PATHS_REPORT)

sram-offsets: scripts/sram_clock_offsets.tcl
	OFFSETS_DB=$(LAYOUT)/final.odb OFFSETS_SPEF=$(VIEWS)/$(DESIGN_TOP)_slow.spef \
	  $(PNR) scripts/sram_clock_offsets.tcl > $(LAYOUT)/sram_offsets.log 2>&1
	@grep -h "^registers\|^SRAM" $(LAYOUT)/sram_offsets.log

picture: $(PICTURE)

$(PICTURE): $(LAYOUT)/5_place.odb flow/picture.tcl
	PICTURE_DEF=$(LAYOUT)/5_place.def PICTURE=$@ PICTURE_RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(LAYOUT)/picture.log 2>&1

# The README's picture of each level's routed layout, with wires and fill
# hidden. It is generated here and committed.
LAYOUT_PICTURE := doc/$(LEVEL)_layout.png

.PHONY: layout-picture
layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(LAYOUT)/final.odb flow/picture.tcl
	PICTURE_DEF=$(LAYOUT)/final.def PICTURE=$(LAYOUT)/final_picture.png PICTURE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(LAYOUT)/final_picture.log 2>&1
	convert $(LAYOUT)/final_picture.png -resize 640x $@

# Synthesis through global placement, with the floorplan and scan checks, the
# trial route and the drop estimate
ci-place: $(LAYOUT)/5_place.odb check constraints-check congestion ir

clean-layout:
	rm -rf $(LAYOUT)

# ==============================================================================
# Own checks: scan shift, reset, memory BIST, Vt share, hold buffers, shift drop
# ==============================================================================

include tools/checks.mk

CHECKS        ?= $(LEVEL_BUILD)/checks
SCAN_NETLIST  ?= $(LAYOUT)/5_place.v
SCAN_REPORT   ?= $(LAYOUT)/5_place.log
RESET_NETLIST ?= $(SYNTH_DIR)/$(DESIGN_TOP).v
RESET_ARGS    ?=
CHECK_DEF     ?= $(LAYOUT)/5_place.def
HOLD_LISTS    ?= $(LAYOUT)/hold_cells*.txt
SHIFT_IR_DB   ?= $(LAYOUT)/5_place.odb
SHIFT_IR_SDC  ?= constraints/shift.sdc
SHIFT_IR_BUMPS ?=
FUNC_IR_DB    ?= $(LAYOUT)/final.odb
FUNC_IR_NETLIST ?= $(LAYOUT)/views/$(DESIGN_TOP).v
FUNC_IR_SPEF  ?= $(LAYOUT)/views/$(DESIGN_TOP)_slow.spef
FUNC_IR_SDC   ?= constraints/func.sdc
FUNC_IR_BUMPS ?=
FUNC_IR_PERIOD_NS ?= $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"))')
POWER_CONFIG  ?= signoff/mau_cluster.common.toml
POWER_WINDOW  ?= $(shell python3 -c 'import tomllib; p = tomllib.load(open("$(POWER_CONFIG)", "rb"))["power"]; print(p["from_ns"], p["to_ns"])' 2>/dev/null)
# The functional drop check takes sign-off's power window
FUNC_IR_WINDOW ?= $(POWER_WINDOW)
RUN_LABEL     ?= commit $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),$(comma) with local changes)
BIST_NETLIST  ?= $(LAYOUT)/views/$(DESIGN_TOP).v
BIST_MODELS   ?= $(MACRO_MODELS)

MACRO_MODELS  := models/fakeram_256x128.v models/fakeram_256x64.v models/fakeram7_128x64.v
CHECK_LEFS    := $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(ASAP7)/lef/$(macro).lef)
OWN_CHECKS    := scan-sim reset-xcheck bist-sim vt-share hold-buffers shift-ir func-ir power-window

.PHONY: $(OWN_CHECKS) own-checks own-checks-final check-faults

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Chains are traced in the netlist and held to the stitch step's table. The
# testbench takes that table's lengths, so it fails on a netlist whose chains
# differ from it, even where the trace alone would pass.
scan-sim: scripts/scan_shift_chains.py tests/scan/scan_shift_tb.sv $(CHECK_DELAYED_CELLS) $(CHECK_PHYSICAL_CELLS)
	@mkdir -p $(CHECKS)/scan
	@python3 scripts/scan_shift_chains.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	  --include $(CHECKS)/scan/chains.svh --table $(CHECKS)/scan/chains.txt; traced=$$?; \
	printf '%s\n' $(CHECK_DELAYED_CELLS) $(CHECK_PHYSICAL_CELLS) $(MACRO_MODELS) $(SCAN_NETLIST) \
	  tests/scan/scan_shift_tb.sv > $(CHECKS)/scan/files.f; \
	$(call check_sim,scan_shift_tb,$(CHECKS)/scan/files.f,$(CHECKS)/scan/sim.log,,$(CHECKS)/scan); simulated=$$?; \
	grep -h "^ERROR at\|error:" $(CHECKS)/scan/sim.log | head -16; \
	grep -h "^scan_en\|^group\|^chain\|scan-shift" $(CHECKS)/scan/sim.log; \
	if grep -q "^scan-shift PASS" $(CHECKS)/scan/sim.log && [ $$traced -eq 0 ] && [ $$simulated -eq 0 ]; then \
	  echo "scan-sim PASS  $(SCAN_NETLIST)"; \
	else \
	  echo "scan-sim FAIL  $(SCAN_NETLIST), log in $(CHECKS)/scan"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

reset-xcheck: tests/cases/reset_xcheck_tb.sv $(SIM_CELLS) $(CHECK_PHYSICAL_CELLS) $(RTL_FILES)
	@mkdir -p $(CHECKS)/reset
	@printf '%s\n' $(SIM_CELLS) $(MACRO_MODELS) $(RTL_FILES) tests/cases/reset_xcheck_tb.sv > $(CHECKS)/reset/rtl.f
	@printf '%s\n' $(SIM_CELLS) $(CHECK_PHYSICAL_CELLS) $(MACRO_MODELS) $(RESET_NETLIST) \
	  tests/cases/reset_xcheck_tb.sv > $(CHECKS)/reset/netlist.f
	@status=0; \
	for view in rtl netlist; do \
	  $(call check_sim,reset_xcheck_tb,$(CHECKS)/reset/$$view.f,$(CHECKS)/reset/$$view.log,$(RESET_ARGS)) || status=1; \
	  grep -q "^reset-xcheck PASS" $(CHECKS)/reset/$$view.log || status=1; \
	  echo "$$view:"; grep -h "^ERROR\|^reset-xcheck\|error" $(CHECKS)/reset/$$view.log | head -8; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "reset-xcheck PASS  RTL and $(RESET_NETLIST)"; \
	else \
	  echo "reset-xcheck FAIL  RTL or $(RESET_NETLIST), logs in $(CHECKS)/reset"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Memory BIST
# ------------------------------------------------------------------------------

# The BIST runs on the RTL and on the netlist, started and read over AHB. The
# verdict names every macro that failed in either view.
bist-sim: tests/cases/bist_macros_tb.sv $(SIM_CELLS) $(CHECK_DELAYED_CELLS) $(CHECK_PHYSICAL_CELLS) $(RTL_FILES)
	@mkdir -p $(CHECKS)/bist
	@printf '%s\n' $(SIM_CELLS) $(BIST_MODELS) $(RTL_FILES) tests/cases/bist_macros_tb.sv > $(CHECKS)/bist/rtl.f
	@printf '%s\n' $(CHECK_DELAYED_CELLS) $(CHECK_PHYSICAL_CELLS) $(BIST_MODELS) $(BIST_NETLIST) \
	  tests/cases/bist_macros_tb.sv > $(CHECKS)/bist/netlist.f
	@status=0; failing=; \
	for view in rtl netlist; do \
	  rm -f $(CHECKS)/bist/$$view.log; \
	  if [ $$view = netlist ] && [ ! -f $(BIST_NETLIST) ]; then \
	    echo "netlist: $(BIST_NETLIST) missing"; status=1; continue; \
	  fi; \
	  $(call check_sim,bist_macros_tb,$(CHECKS)/bist/$$view.f,$(CHECKS)/bist/$$view.log) || status=1; \
	  grep -q "^bist-macros PASS" $(CHECKS)/bist/$$view.log || status=1; \
	  echo "$$view:"; \
	  grep -h "^macro \|^match[0-9]\|^action[0-9]\|^imem[0-9]\|^ERROR\|^bist-macros\|error" $(CHECKS)/bist/$$view.log | head -40; \
	  failing="$$failing $$(sed -n 's/.*bist-macros FAIL.*failing macros: //p' $(CHECKS)/bist/$$view.log)"; \
	done; \
	macros=$$(grep -c "^\(match\|action\|imem\)[0-9]" $(CHECKS)/bist/rtl.log 2>/dev/null); \
	failing=$$(echo $$failing | tr ' ' '\n' | awk 'NF && !seen[$$0]++' | paste -sd ' '); \
	if [ $$status -eq 0 ]; then \
	  echo "bist-sim PASS  $$macros macros on RTL and $(BIST_NETLIST)"; \
	elif [ -n "$$failing" ]; then \
	  echo "bist-sim FAIL  RTL or $(BIST_NETLIST), logs in $(CHECKS)/bist, failing macros: $$failing ($$(echo $$failing | wc -w) of $$macros)"; \
	  exit 1; \
	else \
	  echo "bist-sim FAIL  RTL or $(BIST_NETLIST), logs in $(CHECKS)/bist"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Testbench at other clock ratios
# ------------------------------------------------------------------------------

# Every run of the design's list, and the random run at more seeds, at each
# pair of core and fabric periods. A run's own fabric period gives way to
# the pair's. Outside sign-off and CI.
RATIO_CLOCKS ?= 1.0 0.833 0.8
RATIO_HCLKS  ?= 3.96 4.0 4.04
RATIO_SEEDS  ?= 3 4 5

.PHONY: bench-ratios
bench-ratios: scripts/bench_ratios.py design.json $(SIM_CELLS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(CHECKS)/ratios
	@printf '%s\n' $(SIM_CELLS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(CHECKS)/ratios/files.f
	python3 scripts/bench_ratios.py --out $(CHECKS)/ratios --jobs 4 \
	  --clocks $(RATIO_CLOCKS) --hclks $(RATIO_HCLKS) --seeds $(RATIO_SEEDS) \
	  --sim '$(call bench_sim_template,$(CHECKS)/ratios/files.f)'

# ------------------------------------------------------------------------------
# Testbench with a late synchronizer
# ------------------------------------------------------------------------------

# Every run of the design's list once for each synchronizer of the RTL, with
# its first flop taking each new value one destination edge late
# (tests/late_sync/late_sync.sv). The force names RTL nets, so netlists are
# not run. Outside sign-off and CI.
LATE_SYNCS ?= u_clock_reset.u_reset_sync:DATA u_clock_reset.u_fabric_reset_sync:DATA \
              u_clock_reset.u_core_reset_sync:DATA u_ahb_slave.u_request_sync:DATA \
              u_ahb_slave.u_acknowledge_sync:DATA u_ahb_slave.u_irq_sync:DATA \
              u_ahb_slave.u_fabric_reset_sync:DATA
LATE_SYNC_RTL   ?= $(RTL_FILES)
LATE_SYNC_ONLY  ?=
LATE_SYNC_TESTS ?=

.PHONY: late-sync
late-sync: scripts/late_sync.py tests/late_sync/late_sync.sv design.json $(SIM_CELLS) $(MACRO_MODELS) \
           $(LATE_SYNC_RTL) $(BENCH_FILES)
	@mkdir -p $(CHECKS)/late_sync
	@printf '%s\n' $(SIM_CELLS) $(MACRO_MODELS) $(LATE_SYNC_RTL) $(BENCH_FILES) tests/late_sync/late_sync.sv \
	  > $(CHECKS)/late_sync/files.f
	@python3 scripts/late_sync.py --out $(CHECKS)/late_sync --jobs 4 --rtl $(LATE_SYNC_RTL) \
	  --crossings $(LATE_SYNCS) $(if $(LATE_SYNC_ONLY),--only $(LATE_SYNC_ONLY)) \
	  $(if $(LATE_SYNC_TESTS),--tests $(LATE_SYNC_TESTS)) \
	  --sim '$(call late_sync_sim_template,$(CHECKS)/late_sync/files.f)'

# ------------------------------------------------------------------------------
# Testbench with a skewed core reset
# ------------------------------------------------------------------------------

# The runs of the design's list that assert the core reset after power-up,
# with the AHB slave's response flag taking a reset that falls between clk
# edges one edge after the acknowledge toggle (tests/reset_skew/reset_skew.sv).
# The model names RTL variables, so netlists are not run. Outside sign-off
# and CI.
RESET_SKEW_RTL   ?= $(RTL_FILES)
RESET_SKEW_TESTS ?= core_reset scan

.PHONY: reset-skew
reset-skew: scripts/reset_skew.py scripts/late_sync.py tests/reset_skew/reset_skew.sv design.json $(SIM_CELLS) \
            $(MACRO_MODELS) $(RESET_SKEW_RTL) $(BENCH_FILES)
	@mkdir -p $(CHECKS)/reset_skew
	@printf '%s\n' $(SIM_CELLS) $(MACRO_MODELS) $(RESET_SKEW_RTL) $(BENCH_FILES) tests/reset_skew/reset_skew.sv \
	  > $(CHECKS)/reset_skew/files.f
	@python3 scripts/reset_skew.py --out $(CHECKS)/reset_skew --jobs 4 --tests $(RESET_SKEW_TESTS) \
	  --sim '$(call bench_sim_template,$(CHECKS)/reset_skew/files.f)'

# Faults planted in a copy of the RTL, each of which one run must fail on:
# the same-cycle rules, the cycle of BIST_END, a write held back by a
# request from before a fabric reset, at a ratio that is not whole, an
# input ready register high in reset, which the assertion at the core reset
# gates must catch, schedule row gates that stay shut in reset, and a phase
# counter that the core reset stops in test mode
BENCH_FAULTS := conflict_w1c_wins:conflict count_event_wins:conflict drop_event_wins:conflict \
                launch_held_write:fabric_reset bist_end_w1c_wins:bist_irq bist_end_late:bist_irq \
                ready_in_reset:core_reset gate_without_reset:core_reset test_mode_reset:scan

.PHONY: bench-faults
bench-faults: design.json $(SIM_CELLS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) \
              $(foreach entry,$(BENCH_FAULTS),tests/cases/bench_$(firstword $(subst :, ,$(entry))).patch)
	@mkdir -p $(CHECKS)/bench_faults
	@status=0; \
	for entry in $(BENCH_FAULTS); do \
	  name=$${entry%%:*}; run=$${entry#*:}; dir=$(CHECKS)/bench_faults/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  if ! patch -s -p1 -d $$dir < tests/cases/bench_$$name.patch; then \
	    echo "$$name: patch does not apply"; status=1; continue; \
	  fi; \
	  printf '%s\n' $(SIM_CELLS) $(MACRO_MODELS) $(addprefix $$dir/,$(RTL_FILES)) $(BENCH_FILES) > $$dir/files.f; \
	  command=$$(echo '$(call bench_sim_template,@FILES@)' | \
	    sed "s|@FILES@|$$dir/files.f|; s|@ARGS@|+test=$$run +hclk_ns=4.04 +period_ns=0.833|; s|@LOG@|$$dir/run.log|"); \
	  sh -c "$$command"; \
	  if grep -q "^BENCH FAIL" $$dir/run.log; then \
	    echo "$$name: $$run failed as it must  $$(grep -m1 '^BENCH FAIL' $$dir/run.log)"; \
	  elif $(call sim_assertion_failed,$$dir/run.log); then \
	    echo "$$name: $$run failed as it must  on an assertion of the RTL"; \
	  elif grep -q "^BENCH PASS" $$dir/run.log; then \
	    echo "$$name: $$run passed, a fault was missed"; status=1; \
	  else \
	    echo "$$name: $$run ended with no verdict, log in $$dir"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-faults PASS  $(words $(BENCH_FAULTS)) planted faults caught"; \
	else echo "bench-faults FAIL"; fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

vt-share: scripts/vt_share.py
	@python3 scripts/vt_share.py --design $(CHECK_DEF) --lef $(CHECK_LEFS)

hold-buffers: scripts/hold_buffers.py
	@python3 scripts/hold_buffers.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --lists '$(HOLD_LISTS)'

# ------------------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------------------

# The maps are drawn whatever the verdict, with the run label below them.
shift-ir: scripts/shift_ir.tcl scripts/ir_map.py flow/drop.tcl flow/settings/pdn.tcl
	@mkdir -p $(CHECKS)/shift_ir
	@SHIFT_IR_DIR=$(CHECKS)/shift_ir SHIFT_IR_DB=$(SHIFT_IR_DB) SHIFT_IR_SDC=$(SHIFT_IR_SDC) \
	SHIFT_IR_BUMPS=$(SHIFT_IR_BUMPS) $(call check_pnr,scripts/shift_ir.tcl,$(CHECKS)/shift_ir/shift_ir.log); \
	status=$$?; \
	grep -h "^power\|^drop\|^shift-ir\|ERROR\|FLOW-FAIL" $(CHECKS)/shift_ir/shift_ir.log; \
	grep -q "^shift-ir PASS" $(CHECKS)/shift_ir/shift_ir.log || status=1; \
	if [ -f $(CHECKS)/shift_ir/voltage_VSS.csv ]; then \
	  python3 scripts/ir_map.py --dir $(CHECKS)/shift_ir --bumps $(or $(SHIFT_IR_BUMPS),$(CHECKS)/shift_ir) \
	    --title "Shift workload (random fill, 50% toggling) at 1.25x its power" \
	    --label "$(RUN_LABEL), $(SHIFT_IR_DB)" --out $(CHECKS)/shift_ir/ir_map_shift.png || status=1; \
	fi; \
	exit $$status

# The macro models give an unknown word after an edge without a read. The
# instruction registers load on every edge, so they would hold X for six
# edges in eight and show no toggles. For the activity a run-time copy keeps
# the last word read instead.
READ_HOLD_MODELS := $(patsubst models/%.v,build/checks/sim/%_read_hold.v,$(MACRO_MODELS))
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

build/checks/sim/%_read_hold.v: models/%.v
	@mkdir -p $(dir $@)
	sed 's/^\( *\)rd_out <= {[0-9]*{1.bx}};/\1rd_out <= rd_out;/' $< > $@
	@grep -q "rd_out <= rd_out;" $@ || { echo "$<: no unknown read word replaced"; rm -f $@; exit 1; }

# The bench's workload run on the netlist of the database gives the activity
# of every cell pin over steady traffic (FUNC_IR_WINDOW), which the run must
# find throughout. It runs at the clk
# period of design.json, or of FUNC_IR_PERIOD_NS where given, and states the
# period that it measured, which func_ir.tcl holds to the period of clk in the
# constraints. The workload's file sets the time unit of the bench, which
# sets none, so it comes just before the bench's files.
func-ir: scripts/func_ir.tcl scripts/ir_map.py flow/drop.tcl flow/settings/pdn.tcl tests/power/workload_activity.sv \
         design.json $(CHECK_DELAYED_CELLS) $(CHECK_PHYSICAL_CELLS) $(READ_HOLD_MODELS)
	@mkdir -p $(CHECKS)/func_ir
	@rm -f $(CHECKS)/func_ir/workload.vcd $(CHECKS)/func_ir/voltage_*.csv $(CHECKS)/func_ir/sim.log
	@[ -n "$(FUNC_IR_PERIOD_NS)" ] || { echo "func-ir FAIL  no clk period in design.json"; exit 1; }
	@[ -n "$(FUNC_IR_WINDOW)" ] || { echo "func-ir FAIL  no window given"; exit 1; }
	@printf '%s\n' $(CHECK_DELAYED_CELLS) $(CHECK_PHYSICAL_CELLS) $(READ_HOLD_MODELS) $(FUNC_IR_NETLIST) \
	  tests/power/steady_window.sv tests/power/workload_activity.sv $(BENCH_FILES) > $(CHECKS)/func_ir/files.f
	@echo "workload at a clk period of $(FUNC_IR_PERIOD_NS) ns, window $(FUNC_IR_WINDOW) ns"
	@$(call check_sim_beside3,mau_cluster_tb,workload_activity,steady_window,$(CHECKS)/func_ir/files.f,$(CHECKS)/func_ir/sim.log, \
	  +test=workload +period_ns=$(FUNC_IR_PERIOD_NS) +activity_vcd=$(CHECKS)/func_ir/workload.vcd \
	  +window_from_ns=$(word 1,$(FUNC_IR_WINDOW)) +window_to_ns=$(word 2,$(FUNC_IR_WINDOW))); simulated=$$?; \
	grep -h "^activity\|^window\|^ERROR\|error" $(CHECKS)/func_ir/sim.log | head -8; \
	if [ $$simulated -ne 0 ] || ! grep -q "^activity: [0-9]* headers" $(CHECKS)/func_ir/sim.log; then \
	  echo "func-ir FAIL  no workload activity from $(FUNC_IR_NETLIST), log in $(CHECKS)/func_ir/sim.log"; exit 1; \
	fi; \
	if ! grep -q "^window: steady traffic throughout" $(CHECKS)/func_ir/sim.log; then \
	  echo "func-ir FAIL  the window holds more than steady traffic, log in $(CHECKS)/func_ir/sim.log"; exit 1; \
	fi
	@FUNC_IR_DIR=$(CHECKS)/func_ir FUNC_IR_DB=$(FUNC_IR_DB) FUNC_IR_SDC=$(FUNC_IR_SDC) FUNC_IR_SPEF=$(FUNC_IR_SPEF) \
	FUNC_IR_VCD=$(CHECKS)/func_ir/workload.vcd FUNC_IR_SCOPE=mau_cluster_tb/dut FUNC_IR_BUMPS=$(FUNC_IR_BUMPS) \
	FUNC_IR_SIM_LOG=$(CHECKS)/func_ir/sim.log \
	  $(call check_pnr,scripts/func_ir.tcl,$(CHECKS)/func_ir/func_ir.log); \
	status=$$?; \
	grep -h "^period\|^activity\|^power\|^drop\|^func-ir\|ERROR\|FLOW-FAIL" $(CHECKS)/func_ir/func_ir.log; \
	grep -q "^func-ir PASS" $(CHECKS)/func_ir/func_ir.log || status=1; \
	if [ -f $(CHECKS)/func_ir/voltage_VSS.csv ]; then \
	  python3 scripts/ir_map.py --dir $(CHECKS)/func_ir --bumps $(or $(FUNC_IR_BUMPS),$(CHECKS)/func_ir) \
	    --title "Functional workload (bench run workload) at 1.25x its power" \
	    --label "$(RUN_LABEL), $(FUNC_IR_DB)" --out $(CHECKS)/func_ir/ir_map_func.png || status=1; \
	fi; \
	exit $$status

# The power window of the sign-off configuration, on the workload run as
# sign-off runs it for its power: in Verilator, in 1 ps steps, with the
# window module bound into the bench (tools/README.rst). It runs the RTL,
# with models of the five cells that the RTL instantiates, and the final
# netlist, with the project's register models beside the platform's logic
# cells. Both runs must take one course (the same table commands and first
# header in), and the window must hold a header out every two clk cycles and
# all eight match and action banks read in every cycle throughout.
WINDOW_DIR      := $(CHECKS)/power_window
WINDOW_NETLIST  ?= $(LAYOUT)/views/$(DESIGN_TOP).v
WINDOW_RTL       = tests/power/window_cells.sv $(RTL_FILES)
WINDOW_GATES     = $(WINDOW_LOGIC_CELLS) tests/power/window_netlist_cells.sv $(WINDOW_NETLIST)

# $(call window_check,NAME,DESIGN_FILES,DEFINES)
define window_check
	@rm -rf $(WINDOW_DIR)/$(1) && mkdir -p $(WINDOW_DIR)/$(1)
	@printf '%s\n' -Imodel -Itb -Irtl $(BENCH_FILES) $(MACRO_MODELS) $(2) \
	  tests/power/steady_window.sv tests/power/window_binds.sv > $(WINDOW_DIR)/$(1)/files.f
	@$(call window_build,$(WINDOW_DIR)/$(1)/files.f,$(WINDOW_DIR)/$(1)/obj,$(WINDOW_DIR)/$(1)/build.log,$(3)) \
	  || { grep -h "%Error" $(WINDOW_DIR)/$(1)/build.log | head -10; \
	       echo "power-window FAIL  no build of the $(1), log in $(WINDOW_DIR)/$(1)/build.log"; exit 1; }
	@$(call window_run,$(WINDOW_DIR)/$(1)/obj,$(WINDOW_DIR)/$(1)/sim.log, \
	  +test=workload +period_ns=$(FUNC_IR_PERIOD_NS) \
	  +window_from_ns=$(word 1,$(POWER_WINDOW)) +window_to_ns=$(word 2,$(POWER_WINDOW))); simulated=$$?; \
	echo "$(1):"; \
	grep -h "^window\|^BENCH\|workload:\|table commands\|finish at\|^ERROR\|error" $(WINDOW_DIR)/$(1)/sim.log | head -12; \
	if [ $$simulated -ne 0 ] || ! grep -q "^BENCH PASS" $(WINDOW_DIR)/$(1)/sim.log; then \
	  echo "power-window FAIL  the workload did not pass on the $(1), log in $(WINDOW_DIR)/$(1)/sim.log"; exit 1; \
	elif [ $$(grep -c "^window: " $(WINDOW_DIR)/$(1)/sim.log) -ne 5 ]; then \
	  echo "power-window FAIL  no window report in $(WINDOW_DIR)/$(1)/sim.log"; exit 1; \
	elif ! grep -q "^window: steady traffic throughout" $(WINDOW_DIR)/$(1)/sim.log; then \
	  echo "power-window FAIL  the window holds more than steady traffic on the $(1)"; exit 1; \
	fi
endef

power-window: tests/power/steady_window.sv tests/power/window_binds.sv tests/power/window_cells.sv \
              tests/power/window_netlist_cells.sv design.json $(WINDOW_LOGIC_CELLS)
	@[ -n "$(POWER_WINDOW)" ] || { echo "power-window FAIL  no power window read from $(POWER_CONFIG)"; exit 1; }
	@[ -f "$(WINDOW_NETLIST)" ] || { echo "power-window FAIL  no netlist $(WINDOW_NETLIST)"; exit 1; }
	@echo "power window $(POWER_WINDOW) ns of $(POWER_CONFIG), workload at $(FUNC_IR_PERIOD_NS) ns"
	$(call window_check,rtl,$(WINDOW_RTL),-DSTEADY_WINDOW_RTL)
	$(call window_check,netlist,$(WINDOW_GATES),)
	@rtl_course="$$(grep -h "^window: course\|table commands" $(WINDOW_DIR)/rtl/sim.log)"; \
	netlist_course="$$(grep -h "^window: course\|table commands" $(WINDOW_DIR)/netlist/sim.log)"; \
	if [ -z "$$rtl_course" ] || [ "$$rtl_course" != "$$netlist_course" ]; then \
	  echo "power-window FAIL  the RTL and the netlist $(WINDOW_NETLIST) took two courses"; exit 1; \
	fi
	@echo "power-window PASS  one course on the RTL and $(WINDOW_NETLIST), steady traffic throughout $(POWER_WINDOW) ns"

# ------------------------------------------------------------------------------
# All
# ------------------------------------------------------------------------------

own-checks:
	@mkdir -p $(CHECKS)
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  printf '%-14s %s  %s\n' $$check $$verdict "$$(grep -h 'PASS\|FAIL' $(CHECKS)/$$check.log | tail -1)"; \
	done; \
	exit $$status

# The same checks on the routed layout and the netlist of its views
own-checks-final:
	@$(MAKE) --no-print-directory own-checks CHECKS=$(CHECKS)/routed \
	  SCAN_NETLIST=$(LAYOUT)/views/$(DESIGN_TOP).v RESET_NETLIST=$(LAYOUT)/views/$(DESIGN_TOP).v \
	  CHECK_DEF=$(LAYOUT)/final.def SHIFT_IR_DB=$(LAYOUT)/final.odb

# Each check on an input made faulty on purpose, where it must fail: scan
# netlists with a chain cut, two scan inputs swapped, group 2's scan enable
# copy fed from the port, group 1's gate held open and scan_phase clocked by
# group 1; both resets unknown; constraints with two queries that match
# nothing; a stuck bit in the model of action bank 2, which must be the one
# macro named; every cell made SLVT; every buffer listed as a hold cell; and
# a single bump for each rail, at the south-west corner, for both drop
# checks, each of which must fail on its drop figures; the functional
# workload run at 1.0 ns, which the functional drop check must fail on its
# period (with a window over that run's steady traffic, which starts at
# 10,791 ns there); a functional drop check window, and power windows, that
# take in the BIST and loading, or the drain after the last header; the LEF
# abstract with its supply pins on M8; the slow timing view given as the
# fast one; the placed layout checked against the other level's outline and
# utilization target; an RTL whose read data last for the acknowledge's
# two-flop latency alone, which the late-sync runs must fail on with that
# synchronizer late and pass on with the request's; and an RTL whose core
# reset asserts between clk edges, which the reset-skew runs must fail on in
# the core_reset run. These two checks stay here and not in bench-faults,
# which CI runs, because the late-sync and reset-skew runs are kept out of CI.
FAULTS := $(CHECKS)/faults

check-faults: scripts/scan_shift_break.py
	@mkdir -p $(FAULTS)
	@status=0; \
	expect_fail() { \
	  if $(MAKE) --no-print-directory "$$@" CHECKS=$(FAULTS)/$$name > $(FAULTS)/$$name.log 2>&1; then \
	    echo "$$name: passed, a fault was missed"; status=1; \
	  else \
	    echo "$$name: failed as it must  $$(grep -h 'FAIL' $(FAULTS)/$$name.log | head -1)"; \
	  fi; \
	}; \
	for fault in cut swap enable gate phase; do \
	  python3 scripts/scan_shift_break.py --fault $$fault $(SCAN_NETLIST) $(FAULTS)/$$fault.v > /dev/null || status=1; \
	  name=scan-$$fault; expect_fail scan-sim SCAN_NETLIST=$(FAULTS)/$$fault.v; \
	done; \
	name=reset-unknown; expect_fail reset-xcheck RESET_ARGS=+reset_unknown; \
	name=constraints-unmatched; expect_fail constraints-check CHECK_SDCS=tests/cases/unmatched_queries.sdc; \
	rm -rf $(FAULTS)/bist_models; mkdir -p $(FAULTS)/bist_models; \
	cp $(MACRO_MODELS) $(FAULTS)/bist_models || status=1; \
	patch -s -p2 -d $(FAULTS)/bist_models < tests/cases/bist_stuck_bit.patch || status=1; \
	name=bist-stuck-bit; expect_fail bist-sim BIST_MODELS="$(addprefix $(FAULTS)/bist_models/,$(notdir $(MACRO_MODELS)))"; \
	grep -q "failing macros: action2 (1 of" $(FAULTS)/$$name.log || { echo "$$name: action2 not named alone"; status=1; }; \
	sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(CHECK_DEF) > $(FAULTS)/slvt.def; \
	name=vt-slvt; expect_fail vt-share CHECK_DEF=$(FAULTS)/slvt.def; \
	awk '/^COMPONENTS/,/^END COMPONENTS/' $(CHECK_DEF) | awk '$$1 == "-" && $$3 ~ /^(BUF|INV|HB)/ {print $$2}' \
	  > $(FAULTS)/hold_cells_all_buffers.txt; \
	name=hold-all-buffers; expect_fail hold-buffers HOLD_LISTS=$(FAULTS)/hold_cells_all_buffers.txt; \
	mkdir -p $(FAULTS)/bumps; \
	echo "25.000, 25.000, 16.0, 0.700" > $(FAULTS)/bumps/bumps_VDD.csv; \
	echo "75.000, 25.000, 16.0, 0.000" > $(FAULTS)/bumps/bumps_VSS.csv; \
	name=shift-ir-one-bump; expect_fail shift-ir SHIFT_IR_BUMPS=$(FAULTS)/bumps; \
	grep -q "^shift-ir FAIL  VDD" $(FAULTS)/$$name.log || { echo "$$name: not failed on the drop"; status=1; }; \
	name=func-ir-one-bump; expect_fail func-ir FUNC_IR_BUMPS=$(FAULTS)/bumps; \
	grep -q "^func-ir FAIL  VDD" $(FAULTS)/$$name.log || { echo "$$name: not failed on the drop"; status=1; }; \
	name=func-ir-period; expect_fail func-ir FUNC_IR_PERIOD_NS=1.0 FUNC_IR_WINDOW="10900 12900"; \
	grep -q "^func-ir FAIL  workload clk period" $(FAULTS)/$$name.log || { echo "$$name: not failed on the period"; status=1; }; \
	name=func-ir-window; expect_fail func-ir FUNC_IR_WINDOW="2000 12250"; \
	grep -q "^func-ir FAIL  the window holds more" $(FAULTS)/$$name.log || { echo "$$name: not failed on the window"; status=1; }; \
	name=power-window-bist; expect_fail power-window POWER_WINDOW="2000 12250"; \
	grep -q "^power-window FAIL  the window holds more" $(FAULTS)/$$name.log || { echo "$$name: not failed on the window"; status=1; }; \
	name=power-window-drain; expect_fail power-window POWER_WINDOW="10450 12500"; \
	grep -q "^power-window FAIL  the window holds more" $(FAULTS)/$$name.log || { echo "$$name: not failed on the window"; status=1; }; \
	rm -rf $(FAULTS)/late_sync_rtl; mkdir -p $(FAULTS)/late_sync_rtl; cp -r rtl $(FAULTS)/late_sync_rtl/ || status=1; \
	patch -s -p1 -d $(FAULTS)/late_sync_rtl < tests/cases/late_sync_read_window.patch || status=1; \
	name=late-sync-read-window; \
	expect_fail late-sync LATE_SYNC_RTL="$(addprefix $(FAULTS)/late_sync_rtl/,$(RTL_FILES))" \
	  LATE_SYNC_ONLY=u_ahb_slave.u_acknowledge_sync LATE_SYNC_TESTS=registers; \
	grep -q "^test=registers  *FAIL" $(FAULTS)/$$name.log || { echo "$$name: not failed on the registers run"; status=1; }; \
	$(MAKE) --no-print-directory late-sync LATE_SYNC_RTL="$(addprefix $(FAULTS)/late_sync_rtl/,$(RTL_FILES))" \
	  LATE_SYNC_ONLY=u_ahb_slave.u_request_sync LATE_SYNC_TESTS=registers CHECKS=$(FAULTS)/$$name-request \
	  > $(FAULTS)/$$name-request.log 2>&1 || { echo "$$name: failed without a late acknowledge"; status=1; }; \
	rm -rf $(FAULTS)/reset_skew_rtl; mkdir -p $(FAULTS)/reset_skew_rtl; cp -r rtl $(FAULTS)/reset_skew_rtl/ || status=1; \
	patch -s -p1 -d $(FAULTS)/reset_skew_rtl < tests/cases/reset_async_assert.patch || status=1; \
	name=reset-skew-async-assert; \
	expect_fail reset-skew RESET_SKEW_RTL="$(addprefix $(FAULTS)/reset_skew_rtl/,$(RTL_FILES))" RESET_SKEW_TESTS=core_reset; \
	grep -q "^test=core_reset  *FAIL" $(FAULTS)/$$name.log || { echo "$$name: not failed on the core_reset run"; status=1; }; \
	mkdir -p $(FAULTS)/lef; ln -sf $(abspath $(LAYOUT))/final.odb $(FAULTS)/lef/final.odb; \
	sed 's/LAYER M9 ;/LAYER M8 ;/' $(VIEWS)/$(DESIGN_TOP).lef > $(FAULTS)/lef/supply_m8.lef; \
	name=lef-supply-m8; \
	if LAYOUT_DIR=$(FAULTS)/lef LEF_FILE=$(FAULTS)/lef/supply_m8.lef $(PNR) flow/lef_check.tcl > $(FAULTS)/$$name.log 2>&1; then \
	  echo "$$name: passed, a fault was missed"; status=1; \
	else \
	  echo "$$name: failed as it must  $$(grep -h 'FLOW-FAIL' $(FAULTS)/$$name.log | head -1)"; \
	fi; \
	name=floorplan-other-level; other=$(if $(filter mau_cluster,$(LEVEL)),mau_cluster_compact,mau_cluster); \
	if LEVEL=$$other LAYOUT_DIR=$(FAULTS) CHECK_DB=$(LAYOUT)/5_place.odb $(PNR) scripts/floorplan_check.tcl > $(FAULTS)/$$name.log 2>&1; then \
	  echo "$$name: passed, a fault was missed"; status=1; \
	elif grep -q "^check outline .*FAIL" $(FAULTS)/$$name.log && grep -q "^check utilization .*FAIL" $(FAULTS)/$$name.log; then \
	  echo "$$name: failed as it must  $$(grep -h '^check utilization' $(FAULTS)/$$name.log)"; \
	else \
	  echo "$$name: not failed on the outline and utilization"; status=1; \
	fi; \
	name=liberty-slow-as-fast; \
	if python3 flow/liberty_check.py --slow $(VIEWS)/$(DESIGN_TOP)_slow.lib --fast $(VIEWS)/$(DESIGN_TOP)_slow.lib \
	     --report $(FAULTS)/$$name.rpt > $(FAULTS)/$$name.log 2>&1; then \
	  echo "$$name: passed, a fault was missed"; status=1; \
	else \
	  echo "$$name: failed as it must  $$(grep -h 'FAULT\|FAIL' $(FAULTS)/$$name.log | head -1)"; \
	fi; \
	exit $$status

# ==============================================================================
# Continuous integration and sign-off
# ==============================================================================

CI_OUT    := build/ci
CI_LAYOUT := ci-place ci-equiv ci-early

.PHONY: ci ci-function ci-equiv ci-early signoff signoff-level signoff-eco

# Lock, design description, bench, coverage and mutants on the sources, and
# the same less the lock on the metal ECO's copy while eco/ holds a change.
# Without one the copy equals the sources, and its configuration is only read.
# Every level's configuration is read. The bench's planted faults follow.
ci-function: $(if $(ECO_PATCHES),$(ECO_DESIGN))
	signoff run signoff/mau_cluster.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function
	signoff validate signoff/mau_cluster_eco.toml
	$(foreach level,$(filter-out mau_cluster,$(LEVELS)),signoff validate signoff/$(level).toml &&) true
	$(MAKE) --no-print-directory bench-faults CHECKS=$(CI_OUT)/checks
ifneq ($(ECO_PATCHES),)
	signoff run signoff/mau_cluster_eco.toml --only design,bench,coverage,mutants --out $(CI_OUT)/function_eco
endif

# The stitched, placed netlist against the RTL
ci-equiv: $(LAYOUT)/5_place.odb
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LAYOUT)/5_place.v

# Constraints and taps of every mode on the placed layout
ci-early: $(LAYOUT)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/5_place.def --out $(CI_OUT)/early_$(LEVEL)

# The function checks run beside the layout steps of each level in turn.
# Each step's log and exit status stay in build/ci, and the last line counts
# the steps.
CI_STEPS := ci-function $(foreach level,$(LEVELS),$(addprefix $(level):,$(CI_LAYOUT)))

ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@( $(MAKE) --no-print-directory ci-function > $(CI_OUT)/ci-function.log 2>&1; \
	   echo $$? > $(CI_OUT)/ci-function.status ) & \
	for level in $(LEVELS); do \
	  for step in $(CI_LAYOUT); do \
	    $(MAKE) --no-print-directory LEVEL=$$level $$step > $(CI_OUT)/$$level:$$step.log 2>&1; \
	    echo $$? > $(CI_OUT)/$$level:$$step.status; \
	  done; \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_OUT)/$$step.status 2>/dev/null)" = 0 ]; then \
	    passed=$$((passed + 1)); echo "$$step: PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "$$step: FAIL"; tail -30 $(CI_OUT)/$$step.log; \
	  fi; \
	done; \
	grep -h "^PASS\|^FAIL\|^SIGNOFF\|figures:\|^bench-faults" $(CI_OUT)/ci-function.log 2>/dev/null; \
	for level in $(LEVELS); do \
	  echo "$$level:"; \
	  grep -h "^PASS\|^FAIL\|^SIGNOFF\|figures:" $(CI_OUT)/$$level:ci-early.log 2>/dev/null; \
	  grep -h "^check\|^floorplan\|^drop" $(CI_OUT)/$$level:ci-place.log 2>/dev/null; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Everything from a clean checkout to GDS and the views, the whole sign-off
# command, and the project's own checks on the routed layout, for each level
# in turn. The run writes its figures to runs/signoff.csv, which later runs
# are held to, so a sign-off run's file is committed with its record. While
# eco/ holds a change, the metal ECO's layout is signed off after the base
# layout. Every level runs, and the target fails after them if any failed.
SIGNOFF_ARGS ?= --record

signoff:
	@status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level signoff-level || { echo "level $$level: FAIL"; status=1; }; \
	done; \
	exit $$status

signoff-level: final
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory own-checks-final
ifneq ($(ECO_PATCHES),)
	$(if $(filter mau_cluster,$(LEVEL)),$(MAKE) --no-print-directory signoff-eco)
endif

signoff-eco: eco-final $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
	signoff run signoff/mau_cluster_eco.toml $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco-own-checks

# ==============================================================================
# Metal ECO
# ==============================================================================

# A change after sign-off is a patch in eco/, applied to a copy of the RTL,
# model and bench in build/eco, whose design description names the copies.
# The metal ECO stage makes the same change on the base layout's spare cells
# in build/eco/layout, and the GDS and views are built from there. With no
# patch the copy equals the sources, and the stage's empty map leaves the
# base layout as it is. A patch that does not apply exactly stops the copy,
# and its design description is removed so that the next run starts again.
DESIGN_FILES   = $(RTL_FILES) $(BENCH_FILES)

$(ECO_DIR).md5: design.json $(DESIGN_FILES) $(ECO_PATCHES) scripts/eco_design.py
$(ECO_DESIGN) $(ECO_RTL_FILES) &: $(ECO_DIR).md5
	rm -rf $(addprefix $(ECO_DIR)/,design.json $(sort $(foreach file,$(DESIGN_FILES),$(firstword $(subst /, ,$(file))))))
	mkdir -p $(ECO_DIR)
	cp --parents design.json $(DESIGN_FILES) $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --fuzz=0 -d $(ECO_DIR) < $$patch || { echo "$$patch does not apply"; rm -f $(ECO_DESIGN); exit 1; }; \
	done
	python3 scripts/eco_design.py $(ECO_DIR)

.PHONY: eco-sources eco-final eco-views-commit eco-own-checks
eco-sources: $(ECO_DESIGN)

# The base layout is built first, then the ECO's folder from it
eco-final: final $(ECO_DESIGN)
	@$(MAKE) --no-print-directory LAYOUT=$(ECO_LAYOUT) ECO_BASE=$(LAYOUT) final

# A release that carries a change ships the ECO layout's LEF and timing views
eco-views-commit: eco-final
	@$(MAKE) --no-print-directory LAYOUT=$(ECO_LAYOUT) ECO_BASE=$(LAYOUT) views-commit

eco-own-checks: eco-final
	@$(MAKE) --no-print-directory LAYOUT=$(ECO_LAYOUT) ECO_BASE=$(LAYOUT) RTL_FILES="$(ECO_RTL_FILES)" \
	  CHECKS=$(CHECKS)/eco SCAN_REPORT=$(LAYOUT)/5_place.log HOLD_LISTS='$(LAYOUT)/hold_cells*.txt' \
	  own-checks-final
