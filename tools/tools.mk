# ==============================================================================
# tools.mk : tool commands, their presence, synthesis and equivalence
# ==============================================================================

DESIGN_TOP ?= mau_cluster
ASAP7      := $(FLOW_HOME)/platforms/asap7

empty :=
space := $(empty) $(empty)
comma := ,

# RTL files as the design description lists them
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

SYNTH := gatesyn
PNR   := laypnr -no_init -no_splash -exit -threads 4

# Options of laypnr's own, which the flow scripts take through tool_options
export PNR_HOOKS := $(CURDIR)/tools/laypnr_hooks.tcl
SIM   := poppy sim --threads 4 --build-threads 4
EQUIV := eqcheck

# ------------------------------------------------------------------------------
# Presence
# ------------------------------------------------------------------------------

# Verilator is called by the sign-off command, not by the make files.
REQUIRED_COMMANDS := $(foreach tool,SYNTH PNR SIM EQUIV,$(firstword $($(tool)))) \
                     signoff openroad klayout verilator python3 perl md5sum cmp patch

.PHONY: tools-check
tools-check:
	@status=0; \
	for command in $(REQUIRED_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "missing command: $$command"; status=1; }; \
	done; \
	[ -d "$(ASAP7)" ] || { echo "missing the ASAP7 platform: $(ASAP7)"; status=1; }; \
	[ $$status -eq 0 ] && echo "tools-check PASS  $(words $(REQUIRED_COMMANDS)) commands and the ASAP7 platform"; \
	exit $$status

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR     := build/synth
ECO_SYNTH_DIR := build/synth_eco
SYNTH_SDC     ?= constraints/func.sdc

# The layout's netlist comes from the design's RTL. The metal ECO's reference
# netlist comes from ECO_RTL_FILES, the copy of the RTL with the patches of
# eco/ applied, which the Makefile gives.
# $(call synth_rule,FOLDER,RTL_FILES)
define synth_rule
$(1)/$(DESIGN_TOP).v: $(1)/$(DESIGN_TOP).md5
	@mkdir -p $(1)
	SYNTH_TOP=$(DESIGN_TOP) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_NETLIST=$$@ SYNTH_REPORTS=$(1) \
	  $(SYNTH) --run-record $(1)/synth.run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { grep -h "ERROR" $(1)/synth.log | head -20; exit 1; }
	@grep -h "FLOW-040" $(1)/synth.log
	@cat $(1)/cell_count.txt
endef

$(eval $(call synth_rule,$(SYNTH_DIR),$$(RTL_FILES)))
$(eval $(call synth_rule,$(ECO_SYNTH_DIR),$$(ECO_RTL_FILES)))

.PHONY: synth synth-eco
synth: $(SYNTH_DIR)/$(DESIGN_TOP).v
synth-eco: $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

# ------------------------------------------------------------------------------
# Simulation cell models
# ------------------------------------------------------------------------------

# The platform's cell models name the RVT cells only. A run-time copy renames
# them for the LVT and SLVT flavours, which behave alike, and adds the empty
# tap, filler and decap cells of a placed netlist.
SIM_CELLS := build/sim/asap7_cells.v

$(SIM_CELLS):
	@mkdir -p $(dir $@)
	cat $(ASAP7)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v $(ASAP7)/verilog/stdcell/empty.v > $@
	for vt in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(ASAP7)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v $(ASAP7)/verilog/stdcell/empty.v >> $@; \
	done

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses inputs in its working folder and paths through links,
# so the job runs in the real build folder with its inputs one folder below.
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(DESIGN_TOP).v
EQUIV_RTL     ?= $(RTL_FILES)
EQUIV_STAGES  ?= $(SYNTH_DIR)/stages
EQUIV_DIR     := $(realpath $(dir $(SYNTH_DIR)))/equiv
EQUIV_LIBS    := $(foreach vt,LVT RVT SLVT,$(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(foreach family,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120, \
                     $(ASAP7)/lib/NLDM/asap7sc7p5t_$(family).lib.gz)) \
                 $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(ASAP7)/lib/NLDM/$(macro).lib)

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(EQUIV_RTL) tools/equiv.yaml
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	perl -0pe 's/\boutput\s+\[15:0\]\s+scan_out\s*;/wire [15:0] scan_out;/; s/(module\s+$(DESIGN_TOP)\s*\([^;]*?)\s*,\s*scan_out\b/$$1/' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status
