# ----------------------------------------------------------------------
# tools.mk
# Tool commands of the build steps
# ----------------------------------------------------------------------

SYNTHESIS      ?= gatesyn
LAYOUT         ?= laypnr
EQUIVALENCE    ?= eqcheck
SIMULATOR      ?= poppy
SDC_HELPER_DIR ?= /opt/signoff

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# $(1) output folder, $(2) constraints
define run_synthesis
	rm -rf $(1)/stages $(1)/hints
	SYNTH_OUT=$(1) VIEW_DIR=$(VIEW_DIR) SYNTH_SDC=$(2) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	  LANE_DEFINE=$(LANE_DEFINE) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
	  $(SYNTHESIS) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040" $(1)/synth.log
endef

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

# $(1) stage name
define run_layout_stage
	VIEW_DIR=$(VIEW_DIR) NETLIST=$(NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_OUT=$(FLOW_OUT) \
	  $(LAYOUT) -threads $(THREADS) -exit flow/$(1).tcl > $(FLOW_OUT)/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# $(1) sources, $(2) kit models, $(3) seed; the lane count comes from LEVEL
define run_bench
	$(SIMULATOR) sim -D $(LANE_DEFINE) $(1) $(foreach model,$(2),-v $(model)) --top leine_acq_tb --seed $(3)
endef

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The checker refuses links and inputs in its own folder, so it runs in
# the real folder with its inputs one folder below.
# $(1) work folder, $(2) netlist, $(3) hints folder
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	cp -r $(3) $(1)/in/hints
	$(SYNTHESIS) ref --top leine_acq $(foreach lib,$(VIEW_SLOW_LIBS),--lib $(lib)) \
	  -D $(LANE_DEFINE) -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(RTL_FILES) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: leine_acq"; \
	  echo "verilog_design2_top: leine_acq"; \
	  echo "liberty_files: [$(foreach lib,$(VIEW_SLOW_LIBS),'$(realpath $(lib))',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['in/hints']"; \
	  echo "budget_wall_s: 900"; } > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 \
	  || { tail -5 equivalence.log; exit 1; }
	grep -h "Verdict" $(1)/equivalence.log
endef

# A netlist with stitched chains: scan_out leaves the reference and a copy
# of the netlist, and scan_en and test_mode are held at 0.
# $(1) work folder, $(2) netlist
define run_equivalence_scan
	rm -rf $(1) && mkdir -p $(1)/in
	sed -e 's/^    scan_in,$$/    scan_in);/' -e '/^    scan_out);$$/d' \
	  -e 's/^ output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/' $(2) > $(1)/in/netlist.v
	! grep -q "output \[15:0\] scan_out" $(1)/in/netlist.v
	$(SYNTHESIS) ref --top leine_acq $(foreach lib,$(VIEW_SLOW_LIBS),--lib $(lib)) \
	  -D $(LANE_DEFINE) --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(RTL_FILES) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: leine_acq"; \
	  echo "verilog_design2_top: leine_acq"; \
	  echo "liberty_files: [$(foreach lib,$(VIEW_SLOW_LIBS),'$(realpath $(lib))',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "budget_wall_s: 1200"; } > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 \
	  || { tail -5 equivalence.log; exit 1; }
	grep -h "Verdict" $(1)/equivalence.log
endef

# Two netlists of one level with the same register names, paired one to
# one. The macros are boxes, compared at their pins.
# $(1) work folder, $(2) released netlist, $(3) netlist
define run_equivalence_released
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/released.v
	cp $(3) $(1)/in/netlist.v
	{ echo "input_paths: ['in/released.v', 'in/netlist.v']"; \
	  echo "verilog_design1_top: leine_acq"; \
	  echo "verilog_design2_top: leine_acq"; \
	  echo "liberty_files: [$(foreach lib,$(VIEW_SLOW_LIBS),'$(realpath $(lib))',)]" | sed 's/,]/]/'; \
	  echo "registers: paired"; \
	  echo "mode: strict"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 900"; } > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 \
	  || { tail -5 equivalence.log; exit 1; }
	grep -h "Verdict" $(1)/equivalence.log
endef

# The clock gate proof is a chain of two jobs with one claim: from both
# resets, with scan_en and test_mode held low as in functional mode, and
# each clock gate read as the load enable of its flip-flops. The first job
# proves the enable form of revision 1 (its lane gates written as load
# enables, then synthesized) against revision 1's RTL. The second proves
# revision B's netlist against that netlist, with the hints of
# gate_hints.py, which the checker proves and does not believe. The enable
# form is needed because the checker works out the next state of an inv
# line as if every flip-flop were clocked, also behind a clock gate, and
# the crossbar's line reads the lane outputs.
GATE_PROOF_ENABLES ?= tests/gate_proof/enables.txt
GATE_PROOF_BUDGET  ?= 1500

define gate_proof_claim
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0, reg_rst_n: 0}"; \
	  echo "reset_cycles: 3"; \
	  echo "golden_x: dont_care"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "liberty_files: [$(foreach lib,$(VIEW_SLOW_LIBS),'$(realpath $(lib))',)]" | sed 's/,]/]/'; \
	  echo "verilog_design1_top: leine_acq"; \
	  echo "verilog_design2_top: leine_acq"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(GATE_PROOF_BUDGET)";
endef

# $(1) work folder, $(2) the exit code that passes
define run_gate_job
	cd $(1) && { $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1; echo $$? > exit_code; }
	grep -h "Verdict" $(1)/equivalence.log || { tail -5 $(1)/equivalence.log; exit 1; }
	test "$$(cat $(1)/exit_code)" = "$(2)" \
	  || { echo "equivalence check ended with exit $$(cat $(1)/exit_code), not $(2)"; exit 1; }
endef

# The enable form's netlist against revision 1's RTL
# $(1) work folder, $(2) netlist, $(3) its hints folder, $(4) reference RTL
define run_gate_lanes
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	cp -r $(3) $(1)/in/hints
	$(SYNTHESIS) ref --top leine_acq $(foreach lib,$(VIEW_SLOW_LIBS),--lib $(lib)) \
	  -D $(LANE_DEFINE) -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(4) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/hints']"; \
	  $(gate_proof_claim) } > $(1)/job.yaml
	$(call run_gate_job,$(1),0)
endef

# Revision B's netlist against the enable form's netlist
# $(1) work folder, $(2) enable form's netlist, $(3) netlist,
# $(4) the exit code that passes (0 equivalent, 1 not equivalent)
define run_gate_proof
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/netlist.v
	$(PYTHON) tools/gate_hints.py $(1)/in/golden.v $(1)/in/netlist.v $(GATE_PROOF_ENABLES) $(1)/in/gate.lec
	{ echo "input_paths: ['in/golden.v', 'in/netlist.v']"; \
	  echo "hints: ['in/gate.lec']"; \
	  $(gate_proof_claim) } > $(1)/job.yaml
	$(call run_gate_job,$(1),$(4))
endef

# ----------------------------------------------------------------------
# Lockstep simulation
# ----------------------------------------------------------------------

# Both revisions in one run, one thread a seed. The macros' hold checks
# fire at every zero-delay clock edge and would fill the log, so timing
# checks are off.
# $(1) sources, $(2) include folder, $(3) seed, $(4) clk cycles, $(5) log
define run_lockstep
	$(SIMULATOR) sim -D $(LANE_DEFINE) -I $(2) $(1) $(foreach model,$(SIM_MODELS),-v $(model)) \
	  --timescale 1ns/1ps +notimingchecks --threads 1 --top lockstep_tb --seed $(3) +seed=$(3) +cycles=$(4) > $(5) 2>&1
endef

# ----------------------------------------------------------------------
# Netlist simulation
# ----------------------------------------------------------------------

# From X with the kit's cell models; the check scripts fill in @top@ and @files@
NETLIST_SIM ?= $(SIMULATOR) sim -nospecify --threads 4 --top @top@ -f @files@

# ----------------------------------------------------------------------
# Layout reports
# ----------------------------------------------------------------------

# $(1) script, $(2) report file
define run_layout_script
	VIEW_DIR=$(VIEW_DIR) FLOW_SDC=$(FLOW_SDC) FLOW_OUT=$(FLOW_OUT) \
	  $(LAYOUT) -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef

# The same in another tree, such as an exported release
# $(1) tree, $(2) its flow folder, $(3) settings, $(4) script, $(5) log in the tree
define run_layout_script_in
	cd $(1) && $(3) VIEW_DIR=build/view FLOW_SDC=constraints/flow.sdc FLOW_OUT=$(2) \
	  $(LAYOUT) -threads $(THREADS) -exit $(4) > $(5) 2>&1 \
	  || { tail -20 $(1)/$(5); exit 1; }
endef
