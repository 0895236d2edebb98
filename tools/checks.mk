# ==============================================================================
# checks.mk : tool commands of the project's own checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# A layout netlist also holds taps, fill and decap, whose empty models the
# platform gives for RVT only. A run-time copy adds the LVT and SLVT names.
CHECK_PHYSICAL_CELLS := build/checks/sim/asap7_physical.v

$(CHECK_PHYSICAL_CELLS):
	@mkdir -p $(dir $@)
	for vt in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(ASAP7)/verilog/stdcell/empty.v; \
	done > $@

# The scan testbench runs a netlist with its clock tree and no delays, where a
# register behind more tree buffers than its neighbour in the chain would take
# the neighbour's new value. A run-time copy of the cell models gives every
# register and latch output 10 ps, so that data always follow the clock.
CHECK_DELAYED_CELLS := build/checks/sim/asap7_cells_delayed.v

$(CHECK_DELAYED_CELLS): $(SIM_CELLS)
	@mkdir -p $(dir $@)
	sed 's/\bbuf (\(QN\?\), \(int_fwire_IQN\?\));/buf #0.01 (\1, \2);/' $(SIM_CELLS) > $@
	@echo "$$(grep -c 'buf #0.01' $@) register and latch outputs delayed"

# The platform's models of the logic cells alone, for a netlist in the power
# window check, which takes its register models from the project
WINDOW_LOGIC_CELLS := build/checks/sim/asap7_logic_cells.v

$(WINDOW_LOGIC_CELLS):
	@mkdir -p $(dir $@)
	for vt in R L SL; do \
	  for group in AO INVBUF OA SIMPLE; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(ASAP7)/verilog/stdcell/asap7sc7p5t_$${group}_RVT_TT_*.v; \
	  done; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(ASAP7)/verilog/stdcell/empty.v; \
	done > $@

# Four-state run of a file list, with the cell models' timing off:
# $(call check_sim,TOP,FILE_LIST,LOG,PLUSARGS,INCLUDE_DIR)
check_sim = $(SIM) -nospecify $(if $(5),+incdir+$(5)) --top $(1) --seed 1 -f $(2) $(4) > $(3) 2>&1

# Four-state run of the cluster testbench, whose sources set no time unit,
# with @ARGS@ and @LOG@ left for the runner to fill:
# $(call bench_sim_template,FILE_LIST)
bench_sim_template = $(SIM) -nospecify --timescale 1ns/1ps --top mau_cluster_tb --seed 1 -f $(1) @ARGS@ > @LOG@ 2>&1

# One bench run with a synchronizer of the RTL resolving late, the late-sync
# model beside the bench as a second top, with @SYNC@ (its instance under the
# cluster), @KIND@ (DATA, the only kind left), @ARGS@ and @LOG@ left for the runner:
# $(call late_sync_sim_template,FILE_LIST)
late_sync_sim_template = $(SIM) -nospecify --timescale 1ns/1ps --top mau_cluster_tb --top late_sync \
                         -DLATE_SYNC=@SYNC@ -DLATE_SYNC_@KIND@ --seed 1 -f $(1) @ARGS@ > @LOG@ 2>&1

# The bench's workload run as the sign-off command runs it for its power, for
# the power window check: built by Verilator in 1 ps steps and run with
# Verilator's seed 1, on the RTL (STEADY_WINDOW_RTL) or on a netlist.
# $(call window_build,FILE_LIST,OBJECT_DIR,LOG,DEFINES)
window_build = verilator --binary --timing --timescale 1ns/1ps --top-module mau_cluster_tb \
               --x-initial unique --x-assign unique $(4) -Wno-fatal -Wno-lint -Wno-style \
               -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 8 \
               -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(2) -o bench -f $(1) > $(3) 2>&1
# $(call window_run,OBJECT_DIR,LOG,PLUSARGS)
window_run = $(1)/bench +verilator+seed+1 $(3) > $(2) 2>&1

# A failed concurrent assertion in a simulation log
sim_assertion_failed = grep -q "\[ProcAssertFail\]" $(1)

# Four-state run of a testbench with two more tops beside it:
# $(call check_sim_beside3,TOP,SECOND_TOP,THIRD_TOP,FILE_LIST,LOG,PLUSARGS)
check_sim_beside3 = $(SIM) -nospecify --top $(1) --top $(2) --top $(3) --seed 1 -f $(4) $(6) > $(5) 2>&1

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Tcl script on a layout database: $(call check_pnr,SCRIPT,LOG)
check_pnr = $(PNR) $(1) > $(2) 2>&1
