# ----------------------------------------------------------------------
# Makefile
# Build of both levels from RTL to sign-off
# ----------------------------------------------------------------------

THREADS   ?= 8
LEVEL     ?= leine_acq
PYTHON    ?= python3
export PYTHON_EXE ?= /opt/eda/bin/python3
SEED      ?= 1

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

# Both levels are module leine_acq. The derivative differs in its lane
# count, which a define sets, and in its outline, which the layout
# settings take from LEVEL.
LEVELS             := leine_acq leine_acq8
LANES_leine_acq    := 6
LANES_leine_acq8   := 8
DESIGN_leine_acq   := design.json
DESIGN_leine_acq8  := designs/leine_acq8.json

# Committed outputs of each level
TRUNK_TABLE_leine_acq  := runs/trunk_report.txt
TRUNK_TABLE_leine_acq8 := runs/trunk_report_leine_acq8.txt
PICTURE_leine_acq      := doc/images/leine_acq_routed.png
PICTURE_leine_acq8     := doc/images/leine_acq8_routed.png
SPARE_TABLE_leine_acq  := runs/spare_report.txt
SPARE_TABLE_leine_acq8 := runs/spare_report_leine_acq8.txt
PIN_TABLE_leine_acq    := doc/pin_table.rst
PIN_TABLE_leine_acq8   := doc/pin_table_leine_acq8.rst

LANES := $(LANES_$(LEVEL))
ifeq ($(LANES),)
$(error LEVEL must be one of $(LEVELS), not $(LEVEL))
endif
LANE_DEFINE := LEINE_ACQ_LANES=$(LANES)
CONFIG      := signoff/$(LEVEL).toml
export LEVEL

VIEW_DIR   := build/view
VIEW_STAMP := build/stamp
BUILD      := build/$(LEVEL)
SYNTH_DIR  := $(BUILD)/synth
FLOW_OUT   := $(BUILD)/flow
STAMP_DIR  := $(BUILD)/stamp
NETLIST    := $(SYNTH_DIR)/leine_acq.v
SIGNOFF_DIR := build/signoff/$(LEVEL)
FLOW_SDC  := constraints/flow.sdc
RTL_FILES := $(sort $(wildcard rtl/*.v))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
VIEW_LIBS := $(VIEW_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(VIEW_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(VIEW_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
VIEW_SLOW_LIBS := $(VIEW_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(VIEW_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                  $(VIEW_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_DIR  = $(realpath build)/$(LEVEL)/equiv
KIT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

include tools/tools.mk

.PHONY: spare-report spare-table all views views-check pin-table view synth equiv equiv-final signoff floorplan place cts route eco finish trunk-report clock-report route-check check model bench clean ci scan-sim x-sim picture trunk-table aged-timing aged-timing-placed timing-record power-corners FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp holds the sums of a step's inputs and settings, and is written
# only when they change, so a step reruns on new content and never on a
# new date alone.
define stamp
$(if $(4),$(4),$(STAMP_DIR))/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { md5sum $(2); echo "$(3)"; } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# ----------------------------------------------------------------------
# Long-life view
# ----------------------------------------------------------------------

$(eval $(call stamp,view,view/make_view.tcl,$(PDK_ROOT),$(VIEW_STAMP)))

view: $(VIEW_LIBS)

$(VIEW_LIBS) &: $(VIEW_STAMP)/view.md5
	tclsh view/make_view.tcl $(VIEW_DIR)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(eval $(call stamp,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(VIEW_LIBS),$(LANE_DEFINE)))

synth: $(NETLIST)

$(NETLIST): $(STAMP_DIR)/synth.md5
	mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR),$(FLOW_SDC))

# The synthesized netlist against the RTL
equiv: $(NETLIST)
	$(call run_equivalence,$(EQUIV_DIR)/synth,$(NETLIST),$(SYNTH_DIR)/hints)

# The netlist against a released one, register by register
.PHONY: netlist-proof
netlist-proof: $(NETLIST)
	test -n "$(RELEASED_NETLIST)" || { echo "netlist-proof: give RELEASED_NETLIST=path"; exit 1; }
	$(call run_equivalence_released,$(EQUIV_DIR)/released,$(RELEASED_NETLIST),$(NETLIST))

# The routed netlist, with its scan chains, against the RTL
equiv-final: $(FLOW_OUT)/leine_acq.gds
	$(call run_equivalence_scan,$(EQUIV_DIR)/final,$(FLOW_OUT)/leine_acq.v)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

LAYOUT_COMMON := flow/settings.tcl flow/common.tcl $(VIEW_LIBS)

$(eval $(call stamp,floorplan,$(NETLIST) $(SDC_FILES) flow/floorplan.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,macros,$(FLOW_OUT)/floorplan.odb flow/macros.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,pins,$(FLOW_OUT)/macros.odb flow/pins.tcl $(VIEW_DIR)/trunk_rule.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,pdn,$(FLOW_OUT)/pins.odb flow/pdn.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,place,$(FLOW_OUT)/pdn.odb $(SDC_FILES) flow/place.tcl flow/spares.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,picture,$(FLOW_OUT)/place.def flow/picture.tcl))

$(FLOW_OUT)/%.odb: $(STAMP_DIR)/%.md5
	mkdir -p $(FLOW_OUT)
	$(call run_layout_stage,$*)

$(FLOW_OUT)/place.def: $(FLOW_OUT)/place.odb
$(FLOW_OUT)/pdn.def: $(FLOW_OUT)/pdn.odb

floorplan: $(FLOW_OUT)/pdn.odb

place: $(FLOW_OUT)/place.odb $(FLOW_OUT)/place.png check

$(FLOW_OUT)/place.png: $(STAMP_DIR)/picture.md5
	FLOW_OUT=$(FLOW_OUT) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
	  > $(FLOW_OUT)/picture.log 2>&1 || { tail -20 $(FLOW_OUT)/picture.log; exit 1; }

# ----------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------

ECO_EDITS    ?=
FINISH_STAGE ?= eco
BACKEND_COMMON := $(LAYOUT_COMMON) flow/settings_backend.tcl flow/clock_nets.tcl
EXTRACTION     := flow/extract.tcl flow/settings.tcl flow/settings_backend.tcl

# Sign-off's extraction of a routed DEF into the three corner SPEF files
# $(1) DEF, $(2) output folder, $(3) log
define run_extraction
	EXTRACT_DEF=$(1) EXTRACT_DIR=$(2) FLOW_OUT=$(FLOW_OUT) openroad -no_init -threads $(THREADS) -exit flow/extract.tcl \
	  > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

ROUTE_RC    := $(FLOW_OUT)/route_rc
ROUTE_SPEFS := $(foreach rc,max nom min,$(ROUTE_RC)/$(LEVEL)_$(rc).spef)

$(eval $(call stamp,cts,$(FLOW_OUT)/place.odb $(SDC_FILES) flow/cts.tcl $(VIEW_DIR)/trunk_rule.tcl $(BACKEND_COMMON)))
$(eval $(call stamp,route,$(FLOW_OUT)/cts.odb $(SDC_FILES) flow/route.tcl $(BACKEND_COMMON)))
$(eval $(call stamp,route_rc,$(FLOW_OUT)/route.def $(EXTRACTION)))
$(eval $(call stamp,eco,$(FLOW_OUT)/route.odb $(ROUTE_SPEFS) $(SDC_FILES) flow/eco.tcl $(EXTRACTION) $(BACKEND_COMMON),ECO_EDITS=$(ECO_EDITS)))
$(eval $(call stamp,finish,$(FLOW_OUT)/$(FINISH_STAGE).odb flow/finish.tcl flow/merge_gds.py $(BACKEND_COMMON),FINISH_STAGE=$(FINISH_STAGE)))

$(FLOW_OUT)/route.def: $(FLOW_OUT)/route.odb

# The ECO repairs on these and extracts its own DEF the same way at its end.
$(ROUTE_SPEFS) &: $(STAMP_DIR)/route_rc.md5
	rm -rf $(ROUTE_RC)
	$(call run_extraction,$(FLOW_OUT)/route.def,$(ROUTE_RC),$(FLOW_OUT)/route_rc.log)

$(FLOW_OUT)/eco.odb: export ECO_EDITS := $(ECO_EDITS)

$(FLOW_OUT)/leine_acq.gds: export FINISH_STAGE := $(FINISH_STAGE)
$(FLOW_OUT)/leine_acq.gds: $(STAMP_DIR)/finish.md5
	$(call run_layout_stage,finish)

$(FLOW_OUT)/leine_acq.def $(FLOW_OUT)/leine_acq.v: $(FLOW_OUT)/leine_acq.gds

cts: $(FLOW_OUT)/cts.odb

route: $(FLOW_OUT)/route.odb

eco: $(FLOW_OUT)/eco.odb

finish: $(FLOW_OUT)/leine_acq.gds $(FLOW_OUT)/route.png

$(eval $(call stamp,route_picture,$(FLOW_OUT)/leine_acq.def flow/picture.tcl))

$(FLOW_OUT)/route.png: $(STAMP_DIR)/route_picture.md5
	FLOW_OUT=$(FLOW_OUT) PICTURE_DEF=$(FLOW_OUT)/leine_acq.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
	  > $(FLOW_OUT)/route_picture.log 2>&1 || { tail -20 $(FLOW_OUT)/route_picture.log; exit 1; }

# The README's picture of the routed layout, with the spare cells marked
picture: $(FLOW_OUT)/leine_acq.def $(FLOW_OUT)/leine_acq.gds
	$(PYTHON_EXE) flow/spare_picture.py $(FLOW_OUT)/leine_acq.gds $(FLOW_OUT)/leine_acq.def $(PICTURE_$(LEVEL)) 600

trunk-report: $(FLOW_OUT)/$(FINISH_STAGE).odb
	TRUNK_STAGE=$(FINISH_STAGE) $(call run_layout_script,scripts/trunk_report.tcl,$(FLOW_OUT)/trunk_report.txt)

# The committed copy of the report, from its table on
trunk-table: trunk-report
	{ echo "Trunk report of $(LEVEL), generated by make trunk-table LEVEL=$(LEVEL) (scripts/trunk_report.tcl) from $(FLOW_OUT)/$(FINISH_STAGE).odb"; \
	  echo; sed -n '/^net  /,$$p' $(FLOW_OUT)/trunk_report.txt; } > $(TRUNK_TABLE_$(LEVEL))
	grep -q '^trunk_report: PASS' $(TRUNK_TABLE_$(LEVEL))

spare-report: $(FLOW_OUT)/$(FINISH_STAGE).odb
	SPARE_STAGE=$(FINISH_STAGE) $(call run_layout_script,scripts/spare_report.tcl,$(FLOW_OUT)/spare_report.txt)

# The committed copy of the report, from its first section on
spare-table: spare-report
	{ echo "Spare cell report of $(LEVEL), generated by make spare-table LEVEL=$(LEVEL) (scripts/spare_report.tcl) from $(FLOW_OUT)/$(FINISH_STAGE).odb"; \
	  echo; sed -n '/^1\. /,$$p' $(FLOW_OUT)/spare_report.txt; } > $(SPARE_TABLE_$(LEVEL))
	grep -q '^spare_report: PASS' $(SPARE_TABLE_$(LEVEL))

clock-report: $(FLOW_OUT)/$(FINISH_STAGE).odb
	CLOCK_STAGE=$(FINISH_STAGE) $(call run_layout_script,scripts/clock_report.tcl,$(FLOW_OUT)/clock_report.txt)

route-check: $(FLOW_OUT)/$(FINISH_STAGE).odb
	python3 scripts/check_route.py --level $(LEVEL) --report $(FLOW_OUT)/$(FINISH_STAGE).rpt --drc $(FLOW_OUT)/$(FINISH_STAGE)_drc.rpt

# Sign-off's extraction of the final DEF, for the checks that time the
# routed design outside the sign-off run
FINAL_RC    := $(FLOW_OUT)/final_rc
FINAL_SPEFS := $(foreach rc,max nom min,$(FINAL_RC)/$(LEVEL)_$(rc).spef)

$(eval $(call stamp,final_rc,$(FLOW_OUT)/leine_acq.def $(EXTRACTION)))

$(FINAL_SPEFS) &: $(STAMP_DIR)/final_rc.md5
	rm -rf $(FINAL_RC)
	$(call run_extraction,$(FLOW_OUT)/leine_acq.def,$(FINAL_RC),$(FLOW_OUT)/final_rc.log)

# Reset paths of the clk synchronizers, with the register reset's paths
# to the abort and to CHMASK (specification, section 19.2)
.PHONY: reset-race reset-domains reset-domains-fault
reset-race: $(FINAL_SPEFS) $(FLOW_OUT)/leine_acq.v
	RACE_OUT=$(BUILD)/netchecks/reset_race RACE_LAYOUT_DIR=$(FLOW_OUT) RACE_SPEF_DIR=$(FINAL_RC) \
	  openroad -no_init -threads 1 -exit scripts/reset_race.tcl
	{ echo "Reset paths of the clk synchronizers of $(LEVEL), generated by make reset-race LEVEL=$(LEVEL) (scripts/reset_race.tcl)"; \
	  echo; cat $(BUILD)/netchecks/reset_race/reset_race.txt; } > runs/reset_race_$(LEVEL).txt

# ----------------------------------------------------------------------
# Reset domains
# ----------------------------------------------------------------------

RESET_DOMAINS     = python3 scripts/reset_domains.py --liberty $(VIEW_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                      --reset rst_n --reset reg_rst_n --constant test_mode=0 --constant scan_en=0 \
                      --edge-reset u_core_rst_sync.stage2_q --edge-reset u_cfg_rst_sync.stage2_q \
                      --allow tests/reset_domains.allow
RESET_FAULT_DIR   := $(BUILD)/reset_fault
RESET_FAULT_PATCH := tests/faults/reset_assert_async.patch

# Every storage element whose data inputs an asynchronously asserted
# reset reaches, in the synthesized netlist. Fails on any that is neither
# a synchronizer's first stage nor allowed with a reason.
reset-domains: $(NETLIST)
	mkdir -p $(BUILD)/netchecks
	$(RESET_DOMAINS) --netlist $(NETLIST) --report $(BUILD)/netchecks/reset_domains.txt

# The same check on the RTL with the register reset asserted
# asynchronously in clk: it must fail with findings (exit 1).
reset-domains-fault: private RTL_FILES := $(patsubst rtl/%,$(RESET_FAULT_DIR)/rtl/%,$(RTL_FILES))
reset-domains-fault: $(VIEW_LIBS)
	rm -rf $(RESET_FAULT_DIR)
	mkdir -p $(RESET_FAULT_DIR)/synth
	cp -r rtl $(RESET_FAULT_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(RESET_FAULT_DIR) < $(RESET_FAULT_PATCH)
	$(call run_synthesis,$(RESET_FAULT_DIR)/synth,$(FLOW_SDC))
	$(RESET_DOMAINS) --netlist $(RESET_FAULT_DIR)/synth/leine_acq.v --report $(RESET_FAULT_DIR)/report.txt > /dev/null; \
	  status=$$?; grep -E '^  [0-9]+ synchronizer|^reset_domains:' $(RESET_FAULT_DIR)/report.txt; \
	  if [ $$status -eq 1 ]; then echo "reset-domains-fault: PASS, the check failed on the fault"; \
	  else echo "reset-domains-fault: FAIL, the check ended with $$status, not 1"; exit 1; fi

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

VIEWS_DIR    := $(FLOW_OUT)/views
VIEW_MODES   := func shift
VIEW_CORNERS := slow typ fast

$(eval $(call stamp,views,$(FLOW_OUT)/$(FINISH_STAGE).odb $(FLOW_OUT)/leine_acq.gds $(FLOW_OUT)/leine_acq.def $(SDC_FILES) flow/views.tcl $(EXTRACTION) $(BACKEND_COMMON),FINISH_STAGE=$(FINISH_STAGE)))

views: $(VIEWS_DIR)/manifest.txt

# The parasitics are extracted from the DEF by OpenROAD, as sign-off's are.
# The netlist and abstract take one session, each mode's constraints one,
# and each mode and corner's timing model one.
$(VIEWS_DIR)/manifest.txt: export FINISH_STAGE := $(FINISH_STAGE)
$(VIEWS_DIR)/manifest.txt: $(STAMP_DIR)/views.md5
	rm -rf $(VIEWS_DIR) $(FLOW_OUT)/views_work
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_OUT)/leine_acq.gds $(VIEWS_DIR)/$(LEVEL).gds
	$(call run_extraction,$(FLOW_OUT)/leine_acq.def,$(VIEWS_DIR),$(FLOW_OUT)/views_parasitics.log)
	VIEW_STEP=layout $(call run_layout_script,flow/views.tcl,$(FLOW_OUT)/views_layout.log)
	for mode in $(VIEW_MODES); do \
	  VIEW_STEP=sdc VIEW_MODE=$$mode $(call run_layout_script,flow/views.tcl,$(FLOW_OUT)/views_sdc_$$mode.log); \
	  for corner in $(VIEW_CORNERS); do \
	    VIEW_STEP=model VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	      $(call run_layout_script,flow/views.tcl,$(FLOW_OUT)/views_$${mode}_$$corner.log); \
	  done; \
	done
	VIEW_STEP=manifest VIEW_MODES="$(VIEW_MODES)" FLOW_OUT=$(FLOW_OUT) tclsh flow/views.tcl

# The models against the routed netlist at both corners. VIEWS_CHECK_MODELS
# points the check at another folder of models.
VIEWS_CHECK_DIR    ?= $(FLOW_OUT)/views_check
VIEWS_CHECK_MODELS ?= $(VIEWS_DIR)

views-check: $(VIEWS_DIR)/manifest.txt
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	for mode in $(VIEW_MODES); do \
	  for corner in slow fast; do \
	    for side in netlist model; do \
	      CHECK_STEP=$$side CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	        CHECK_DIR=$(VIEWS_CHECK_DIR) CHECK_MODELS=$(VIEWS_CHECK_MODELS) \
	        $(call run_layout_script,scripts/check_views.tcl,$(VIEWS_CHECK_DIR)/$${side}_$${mode}_$$corner.log); \
	    done; \
	  done; \
	done
	CHECK_STEP=report CHECK_DIR=$(VIEWS_CHECK_DIR) \
	  $(call run_layout_script,scripts/check_views.tcl,$(VIEWS_CHECK_DIR)/report.log)
	tail -n 1 $(VIEWS_CHECK_DIR)/report.log

pin-table: $(VIEWS_DIR)/manifest.txt
	$(PYTHON) scripts/pin_table.py $(VIEWS_DIR)/$(LEVEL).lef $(PIN_TABLE_$(LEVEL))

# ----------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------

# A change after tape-out is a patch folder in eco/. Its patches are
# applied to a copy of rtl/, tb/, model/ and the design descriptions, and
# its map reconnects spare cells on the base's routed database. A folder
# holds one map for each level (map_LEVEL.tcl), or map.tcl for
# leine_acq8 alone. ECO_PATCH and ECO_NAME name another patch folder and
# build folder.
ECO_PATCH       ?= eco/trial
ECO_NAME        ?= eco_trial
ECO_DIR         := $(BUILD)/$(ECO_NAME)
ECO_SRC         := $(ECO_DIR)/src
ECO_STAMP_DIR   := $(ECO_DIR)/stamp
ECO_DESIGN      := $(ECO_SRC)/design.json
ECO_NETLIST     := $(ECO_DIR)/synth/leine_acq.v
ECO_RTL_FILES   := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_PATCHES     := $(sort $(wildcard $(ECO_PATCH)/*.patch))
ECO_MAP         := $(firstword $(wildcard $(ECO_PATCH)/map_$(LEVEL).tcl) $(ECO_PATCH)/map.tcl)
ECO_MAP_FILES   := $(sort $(wildcard $(ECO_PATCH)/*.tcl))
ECO_BASE_DB     := $(FLOW_OUT)/$(FINISH_STAGE).odb
ECO_EQUIV_DIR    = $(realpath build)/$(LEVEL)/$(ECO_NAME)/equiv
ECO_SIGNOFF_DIR := build/signoff/$(patsubst eco_%,$(LEVEL)_%,$(ECO_NAME))
ECO_CHECKS      := frozen,equiv,rtl,bench,gatesim,routing,antenna,drc,lvs,slack
ECO_SOURCES     := $(RTL_FILES) tb/leine_acq_tb.sv $(sort $(wildcard model/*.py)) design.json $(DESIGN_leine_acq8)

.PHONY: eco-level eco-patch eco-trial eco-trial-signoff

eco-level:
	@test -f $(ECO_MAP) || { echo "$(ECO_PATCH) holds no map for $(LEVEL)"; exit 1; }
	@test "$(notdir $(ECO_MAP))" != map.tcl -o "$(LEVEL)" = leine_acq8 || { echo "$(ECO_MAP) is for leine_acq8 only"; exit 1; }
	@test -n "$(ECO_PATCHES)" || { echo "$(ECO_PATCH) holds no patch"; exit 1; }

$(eval $(call stamp,eco_source,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_SRC),$(ECO_STAMP_DIR)))
$(eval $(call stamp,eco_synth,$(ECO_DESIGN) $(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl $(VIEW_LIBS),$(LANE_DEFINE),$(ECO_STAMP_DIR)))
$(eval $(call stamp,eco_metal,$(ECO_BASE_DB) flow/eco_metal.tcl $(ECO_MAP_FILES) flow/merge_gds.py $(VIEW_DIR)/trunk_rule.tcl $(BACKEND_COMMON),$(ECO_MAP),$(ECO_STAMP_DIR)))

# The copy's design description is the level's own, patched, with the
# sources pointed at the copy.
$(ECO_DESIGN): $(ECO_STAMP_DIR)/eco_source.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/designs
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp $(DESIGN_leine_acq8) $(ECO_SRC)/designs/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' -e 's|"model/|"$(ECO_SRC)/model/|' \
	  $(ECO_SRC)/$(DESIGN_$(LEVEL)) > $@.new
	mv $@.new $@
	! grep -q '"rtl/\|"tb/\|"model/' $@

$(ECO_RTL_FILES): $(ECO_DESIGN)

$(ECO_NETLIST): private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_STAMP_DIR)/eco_synth.md5
	mkdir -p $(@D)
	$(call run_synthesis,$(@D),$(FLOW_SDC))

$(ECO_DIR)/leine_acq.gds: $(ECO_STAMP_DIR)/eco_metal.md5 $(FLOW_OUT)/leine_acq.gds
	ECO_BASE_DB=$(ECO_BASE_DB) ECO_MAP=$(ECO_MAP) ECO_OUT=$(ECO_DIR) \
	  $(call run_layout_script,flow/eco_metal.tcl,$(ECO_DIR)/eco_metal.log)
	grep -h "^eco_metal: \(touched net\|instances\|every\|.* spares used\)" $(ECO_DIR)/eco_metal.log

$(ECO_DIR)/leine_acq.def $(ECO_DIR)/leine_acq.v $(ECO_DIR)/eco_metal.odb $(ECO_DIR)/spares_used.txt: $(ECO_DIR)/leine_acq.gds

# The patched layout's netlist, with its scan chains, against the patched
# RTL, run again when either changes
$(eval $(call stamp,eco_equiv,$(ECO_DESIGN) $(ECO_RTL_FILES) $(ECO_DIR)/leine_acq.v,$(LANE_DEFINE),$(ECO_STAMP_DIR)))

$(ECO_DIR)/equiv.log: private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_DIR)/equiv.log: $(ECO_STAMP_DIR)/eco_equiv.md5
	rm -f $@
	$(call run_equivalence_scan,$(ECO_EQUIV_DIR),$(ECO_DIR)/leine_acq.v)
	cp $(ECO_DIR)/equiv/equivalence.log $@

eco-patch: eco-level $(ECO_NETLIST) $(ECO_DIR)/leine_acq.gds $(ECO_DIR)/equiv.log
	grep -h "Verdict: EQUIVALENT" $(ECO_DIR)/equiv.log

eco-trial: eco-patch

eco-trial-signoff: eco-level $(ECO_NETLIST) $(ECO_DIR)/leine_acq.gds
	signoff run signoff/$(LEVEL)_trial.toml -D trial=$(ECO_DIR) --only $(ECO_CHECKS) -j 4 --out $(ECO_SIGNOFF_DIR)

# ----------------------------------------------------------------------
# Metal-fix checks
# ----------------------------------------------------------------------

# Every mask layer of a metal fix's GDS against the base's
ECO_LAYERS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4

.PHONY: eco-spare-report layer-diff wire-diff

eco-spare-report: eco-patch
	SPARE_DB=$(ECO_DIR)/eco_metal.odb SPARE_USED=$(ECO_DIR)/spares_used.txt \
	  $(call run_layout_script,scripts/spare_report.tcl,$(ECO_DIR)/spare_report.txt)

layer-diff: eco-patch
	$(PYTHON_EXE) scripts/layer_diff.py --base $(FLOW_OUT)/leine_acq.gds --changed $(ECO_DIR)/leine_acq.gds \
	  --top leine_acq --allow $(ECO_LAYERS) --report $(ECO_DIR)/layer_diff.txt

# Nets whose routed DEF text differs from the base's, against the ECO
# stage's own count of rerouted nets
wire-diff: eco-patch
	$(PYTHON_EXE) scripts/def_wire_diff.py --base $(FLOW_OUT)/leine_acq.def --changed $(ECO_DIR)/leine_acq.def \
	  --stage-log $(ECO_DIR)/eco_metal.log | tee $(ECO_DIR)/wire_diff.txt

# ----------------------------------------------------------------------
# Revision A
# ----------------------------------------------------------------------

# Releases 1.2 and 1.3 (revision A and its metal fix) are rebuilt from
# their release commit, exported into the build folder, and each routed
# DEF is held to the SHA-256 of its release record. The thread count is
# fixed at that of the release's make signoff runs.
REVA_COMMIT  := 240d694
REVA_THREADS := 8
REVA_DIR     := build/revision_a/$(LEVEL)

.PHONY: rev-a lef-compare

rev-a:
	git rev-parse --verify --quiet "$(REVA_COMMIT)^{commit}" > /dev/null \
	  || { echo "rev-a: commit $(REVA_COMMIT) is not in this repository"; exit 1; }
	rm -rf $(REVA_DIR)
	mkdir -p $(REVA_DIR)/build
	git archive $(REVA_COMMIT) | tar -x -C $(REVA_DIR)
	$(MAKE) -C $(REVA_DIR) view LEVEL=$(LEVEL)
	$(MAKE) -C $(REVA_DIR) place finish LEVEL=$(LEVEL) THREADS=$(REVA_THREADS)
	$(MAKE) -C $(REVA_DIR) rev1 LEVEL=$(LEVEL) THREADS=$(REVA_THREADS)
	cd $(REVA_DIR)/build/$(LEVEL)/flow && sha256sum --strict -c $(CURDIR)/runs/$(LEVEL)_1.2_def.sha256
	cd $(REVA_DIR)/build/$(LEVEL)/rev1 && sha256sum --strict -c $(CURDIR)/runs/$(LEVEL)_1.3_rev1_def.sha256
	$(call run_layout_script_in,$(REVA_DIR),build/$(LEVEL)/rev1,VIEW_STEP=layout FINISH_STAGE=eco_metal LEVEL=$(LEVEL),flow/views.tcl,build/$(LEVEL)/rev1/views_layout.log)

# Revision B's abstract against revision 1's, which make rev-a writes with
# the layout step of that commit's views: the outline and every pin must
# be equal. The whole views of that commit need a git checkout.
REVA_LEF := $(REVA_DIR)/build/$(LEVEL)/rev1/views/$(LEVEL).lef

lef-compare: $(VIEWS_DIR)/manifest.txt
	@test -f $(REVA_LEF) || { echo "lef-compare: $(REVA_LEF) is missing, run make rev-a LEVEL=$(LEVEL) first"; exit 1; }
	$(PYTHON) scripts/lef_compare.py $(REVA_LEF) $(VIEWS_DIR)/$(LEVEL).lef

# ----------------------------------------------------------------------
# Clock gate proof
# ----------------------------------------------------------------------

# Revision B's synthesized netlist against revision 1's RTL, rebuilt from
# the release commit: its rtl/, the channel mask patch of that commit, and
# the one intended difference, CHMASK cleared through D. The proof runs
# through the enable form of revision 1, the same RTL with the lane clock
# gates written as load enables, so that the crossbar's enable condition
# can be proved (Leine-ACQ build tools, section 4). Its netlist is proved
# against revision 1's RTL, then revision B's netlist against it. The
# fault target plants a gate enable that misses an edge and passes only
# when the proof finds the netlist not equivalent.
REV1_COMMIT          := 240d694
GATE_REF_DIR         := $(BUILD)/gate_proof/rev1
GATE_REF_PATCH       := tests/gate_proof/chmask_sync_clear.patch
GATE_FORM_DIR        := $(BUILD)/gate_proof/enable_form
GATE_FORM_PATCH      := tests/gate_proof/lane_enables.patch
GATE_FORM_NETLIST    := $(GATE_FORM_DIR)/synth/leine_acq.v
GATE_LANES_DIR        = $(realpath build)/$(LEVEL)/gate_proof/lanes
GATE_PROOF_DIR        = $(realpath build)/$(LEVEL)/gate_proof/equiv
GATE_FAULT_DIR       := $(BUILD)/gate_fault
GATE_FAULT_PATCH     := tests/faults/gate_enable_bad.patch
GATE_FAULT_PROOF_DIR  = $(realpath build)/$(LEVEL)/gate_fault/equiv
GATE_FAULT_RTL_FILES := $(patsubst rtl/%,$(GATE_FAULT_DIR)/rtl/%,$(RTL_FILES))

.PHONY: gate-reference gate-enable-form gate-lanes gate-proof gate-proof-fault

gate-reference:
	@git cat-file -e "$(REV1_COMMIT)^{commit}" 2>/dev/null \
	  || { echo "gate-reference: commit $(REV1_COMMIT) is not in this repository"; exit 1; }
	rm -rf $(GATE_REF_DIR)
	mkdir -p $(GATE_REF_DIR)
	git archive $(REV1_COMMIT) rtl eco/chmask > $(GATE_REF_DIR)/rev1.tar
	tar -x -f $(GATE_REF_DIR)/rev1.tar -C $(GATE_REF_DIR)
	patch -p1 --no-backup-if-mismatch -d $(GATE_REF_DIR) < $(GATE_REF_DIR)/eco/chmask/rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(GATE_REF_DIR) < $(GATE_REF_PATCH)

# The file list is read when the recipe is expanded, after gate-reference.
gate-enable-form: private RTL_FILES = $(patsubst $(GATE_REF_DIR)/%,$(GATE_FORM_DIR)/%,$(shell ls $(GATE_REF_DIR)/rtl/*.v))
gate-enable-form: $(VIEW_LIBS) gate-reference
	rm -rf $(GATE_FORM_DIR)
	mkdir -p $(GATE_FORM_DIR)/synth
	cp -r $(GATE_REF_DIR)/rtl $(GATE_FORM_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(GATE_FORM_DIR) < $(GATE_FORM_PATCH)
	$(call run_synthesis,$(GATE_FORM_DIR)/synth,$(FLOW_SDC))

gate-lanes: gate-enable-form
	$(call run_gate_lanes,$(GATE_LANES_DIR),$(GATE_FORM_NETLIST),$(GATE_FORM_DIR)/synth/hints,$(GATE_REF_DIR)/rtl/*.v)

gate-proof: $(NETLIST) gate-lanes
	$(call run_gate_proof,$(GATE_PROOF_DIR),$(GATE_FORM_NETLIST),$(NETLIST),0)

gate-proof-fault: private RTL_FILES := $(GATE_FAULT_RTL_FILES)
gate-proof-fault: $(VIEW_LIBS) gate-enable-form
	rm -rf $(GATE_FAULT_DIR)
	mkdir -p $(GATE_FAULT_DIR)/synth
	cp -r rtl $(GATE_FAULT_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(GATE_FAULT_DIR) < $(GATE_FAULT_PATCH)
	$(call run_synthesis,$(GATE_FAULT_DIR)/synth,$(FLOW_SDC))
	$(call run_gate_proof,$(GATE_FAULT_PROOF_DIR),$(GATE_FORM_NETLIST),$(GATE_FAULT_DIR)/synth/leine_acq.v,1)

# ----------------------------------------------------------------------
# Lockstep simulation
# ----------------------------------------------------------------------

# Revision B's RTL and revision 1's, whose modules take the prefix rev1_,
# run side by side on the same inputs. A seed fails at the first clk cycle
# in which an output port or a register behind one of the gates
# differs. The minimums hold for every seed and count completed
# candidates and records taken. Over the whole run, a candidate must also
# have waited for room in a full record queue and one must have been
# abandoned. The fault target runs the bench on a copy of rtl/ with a gate
# enable that misses an edge, and passes only when the bench finds the
# difference.
LOCKSTEP_DIR            ?= $(BUILD)/lockstep
LOCKSTEP_RTL            ?= $(RTL_FILES)
LOCKSTEP_SEEDS          ?= 1 2 3
LOCKSTEP_CYCLES         ?= 1000000
LOCKSTEP_JOBS           ?= 3
LOCKSTEP_MIN_CANDIDATES ?= 8
LOCKSTEP_MIN_RECORDS    ?= 4
LOCKSTEP_REGISTERS      := tests/lockstep/gated_registers.svh
LOCKSTEP_GATES          := 14
LOCKSTEP_LOGS            = $(foreach seed,$(LOCKSTEP_SEEDS),$(LOCKSTEP_DIR)/seed_$(seed).log)
LOCKSTEP_SOURCES         = $(LOCKSTEP_RTL) $(sort $(wildcard $(LOCKSTEP_DIR)/rev1/*.v)) tests/lockstep_tb.sv
LOCKSTEP_FAULT_DIR      := $(BUILD)/lockstep_fault
LOCKSTEP_FAULT_RTL      := $(patsubst rtl/%,$(LOCKSTEP_FAULT_DIR)/rtl/%,$(RTL_FILES))
LOCKSTEP_FAULT_CYCLES   := 200000

.PHONY: lockstep lockstep-fault lockstep-prepare lockstep-seeds

# The committed register list must equal the one generated from the RTL.
lockstep-prepare: gate-reference
	rm -rf $(LOCKSTEP_DIR)
	mkdir -p $(LOCKSTEP_DIR)
	$(PYTHON) tests/lockstep/prefix_modules.py --prefix rev1_ --out $(LOCKSTEP_DIR)/rev1 $(GATE_REF_DIR)/rtl/*.v
	$(PYTHON) tests/lockstep/gated_registers.py --gates $(LOCKSTEP_GATES) --out $(LOCKSTEP_DIR)/gated_registers.svh $(LOCKSTEP_RTL)
	cmp $(LOCKSTEP_REGISTERS) $(LOCKSTEP_DIR)/gated_registers.svh \
	  || { echo "$(LOCKSTEP_REGISTERS) differs from the list generated from the RTL"; exit 1; }

# Each seed writes its exit code and run time beside its log.
$(LOCKSTEP_DIR)/seed_%.log: FORCE
	@echo "lockstep: seed $* of $(LEVEL), $(LOCKSTEP_CYCLES) clk cycles, log $@"
	@start=$$(date +%s); $(call run_lockstep,$(LOCKSTEP_SOURCES),tests/lockstep,$*,$(LOCKSTEP_CYCLES),$@); \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(@:.log=.exit)

lockstep-seeds: $(LOCKSTEP_LOGS)

lockstep: lockstep-prepare
	$(MAKE) --no-print-directory -j $(LOCKSTEP_JOBS) lockstep-seeds
	$(PYTHON) tests/lockstep/summary.py --level $(LEVEL) --cycles $(LOCKSTEP_CYCLES) --gates $(LOCKSTEP_GATES) \
	  --min-candidates $(LOCKSTEP_MIN_CANDIDATES) --min-records $(LOCKSTEP_MIN_RECORDS) $(LOCKSTEP_LOGS)

lockstep-fault:
	rm -rf $(LOCKSTEP_FAULT_DIR)
	mkdir -p $(LOCKSTEP_FAULT_DIR)
	cp -r rtl $(LOCKSTEP_FAULT_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(LOCKSTEP_FAULT_DIR) < $(GATE_FAULT_PATCH)
	$(MAKE) --no-print-directory lockstep-prepare lockstep-seeds LOCKSTEP_DIR=$(LOCKSTEP_FAULT_DIR)/run \
	  LOCKSTEP_RTL="$(LOCKSTEP_FAULT_RTL)" LOCKSTEP_SEEDS=1 LOCKSTEP_CYCLES=$(LOCKSTEP_FAULT_CYCLES)
	$(PYTHON) tests/lockstep/summary.py --level $(LEVEL) --cycles $(LOCKSTEP_FAULT_CYCLES) --gates $(LOCKSTEP_GATES) --expect-mismatch \
	  $(LOCKSTEP_FAULT_DIR)/run/seed_1.log

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check: $(FLOW_OUT)/place.def $(FLOW_OUT)/pdn.def
	FLOW_OUT=$(FLOW_OUT) openroad -exit scripts/check_floorplan.tcl

model:
	$(PYTHON) model/leine_model.py $(sort $(wildcard tests/cases/*.mem))

bench:
	$(call run_bench,$(RTL_FILES) tb/leine_acq_tb.sv,$(SIM_MODELS),$(SEED))

clean:
	rm -rf $(STAMP_DIR) $(SYNTH_DIR) $(FLOW_OUT)

# ----------------------------------------------------------------------
# Netlist checks
# ----------------------------------------------------------------------

NETCHECK_DIR    := $(BUILD)/netchecks
NETCHECK_DESIGN ?= $(FLOW_OUT)/place.def

scan-sim: $(NETCHECK_DESIGN)
	NETCHECK_DESIGN=$< NETCHECK_OUT=$(NETCHECK_DIR)/scan NETLIST_SIM="$(NETLIST_SIM)" \
	  openroad -no_init -threads 4 -exit scripts/scan_shift_sim.tcl

x-sim: $(NETCHECK_DESIGN)
	NETCHECK_DESIGN=$< NETCHECK_OUT=$(NETCHECK_DIR)/x NETLIST_SIM="$(NETLIST_SIM)" \
	  openroad -no_init -threads 4 -exit scripts/x_after_reset.tcl

# On the extraction of a sign-off run of the routed design
aged-timing:
	AGED_OUT=$(NETCHECK_DIR)/aged openroad -no_init -threads 4 -exit scripts/aged_timing.tcl

# Stand-in with estimated parasitics before routing
aged-timing-placed: $(FLOW_OUT)/place.def
	AGED_PARASITICS=estimated AGED_DEF=$< AGED_OUT=$(NETCHECK_DIR)/aged_placed \
	  openroad -no_init -threads 4 -exit scripts/aged_timing.tcl

# Worst paths by group, exceptions and clock skew of the sign-off run in
# SIGNOFF_OUT, in sessions of one thread, three at a time
timing-record:
	TIMING_RECORD_OUT=$(BUILD)/timing_record TIMING_RECORD_JOBS=3 \
	  openroad -no_init -threads 1 -exit scripts/timing_record.tcl

# Power at every corner in both modes, on the run named by SIGNOFF_OUT
POWER_OUT ?= $(BUILD)/power_corners

power-corners:
	POWER_OUT=$(POWER_OUT) POWER_THREADS=2 \
	  openroad -no_init -threads 2 -exit scripts/power_corners.tcl

# ----------------------------------------------------------------------
# Idle power and gated clock edges
# ----------------------------------------------------------------------

# A routed layout folder (leine_acq.def) and the sign-off run of that
# same layout, the level's own by default. The idle window is 20,000 clk
# cycles of 8 ns.
POWER_DESIGN_DIR ?= $(FLOW_OUT)
IDLE_SIGNOFF     := $(or $(SIGNOFF_OUT),$(SIGNOFF_DIR))
IDLE_DIR         ?= $(BUILD)/idle
IDLE_FAULT_GATE  ?= u_peak.u_peak_gate.u_cell
IDLE_WINDOW_NS   := 160000
IDLE_ACTIVITY    := $(IDLE_DIR)/activity.txt
POWER_TABLE      ?= $(IDLE_SIGNOFF)/power/instances.tsv
BREAKDOWN_OUT    ?= $(IDLE_DIR)/breakdown_workload.txt
LAYOUT_LEFS      := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                    $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                    $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

.PHONY: idle-sim idle-edges idle-edges-fault power-idle power-breakdown

# The edge table and its verdict come from the same run as the activity.
$(IDLE_ACTIVITY): $(POWER_DESIGN_DIR)/leine_acq.def tests/idle_tb.sv scripts/idle_sim.tcl scripts/vcd_activity.py
	rm -f $@
	IDLE_DESIGN=$< IDLE_OUT=$(IDLE_DIR)/sim NETLIST_SIM="$(NETLIST_SIM)" \
	  openroad -no_init -threads 1 -exit scripts/idle_sim.tcl
	$(PYTHON) scripts/vcd_activity.py $(IDLE_DIR)/sim/idle.vcd --scope idle_tb.dut \
	  --window-ns $(IDLE_WINDOW_NS) --out $@.new
	mv $@.new $@

idle-sim idle-edges: $(IDLE_ACTIVITY)
	grep -h "^IDLE PASS" $(IDLE_DIR)/sim/idle_sim.log

# Passes only when the edge count fails on a copy of the netlist with the
# named gate's enable tied to 1.
idle-edges-fault: $(POWER_DESIGN_DIR)/leine_acq.def
	IDLE_DESIGN=$< IDLE_OUT=$(IDLE_DIR)/fault IDLE_FAULT_GATE='$(IDLE_FAULT_GATE)' NETLIST_SIM="$(NETLIST_SIM)" \
	  openroad -no_init -threads 1 -exit scripts/idle_sim.tcl

# The activity is simulated on the layout folder's DEF and applied to the
# sign-off run's database, so both must hold the same layout.
power-idle: $(IDLE_ACTIVITY)
	cmp -s $(POWER_DESIGN_DIR)/leine_acq.def $(IDLE_SIGNOFF)/layout/final.def \
	  || { echo "$(IDLE_SIGNOFF) is not the sign-off run of $(POWER_DESIGN_DIR)"; exit 1; }
	SIGNOFF_OUT=$(IDLE_SIGNOFF) IDLE_ACTIVITY=$(IDLE_ACTIVITY) POWER_OUT=$(IDLE_DIR)/power \
	  openroad -no_init -threads 2 -exit scripts/power_idle.tcl
	$(PYTHON) scripts/power_breakdown.py --table $(IDLE_DIR)/power/instances.tsv \
	  --def $(IDLE_SIGNOFF)/layout/final.def --lef $(LAYOUT_LEFS) --clock clk --clock reg_clk \
	  --title "Idle power of $(LEVEL), $(IDLE_DIR)/power/instances.tsv" --out $(IDLE_DIR)/breakdown_idle.txt

# Any per-instance table of a layout, the sign-off run's workload table by
# default
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --table $(POWER_TABLE) \
	  --def $(IDLE_SIGNOFF)/layout/final.def --lef $(LAYOUT_LEFS) --clock clk --clock reg_clk \
	  --title "Power of $(LEVEL), $(POWER_TABLE)" --out $(BREAKDOWN_OUT)

# ----------------------------------------------------------------------
# Integration
# ----------------------------------------------------------------------

ci:
	THREADS=$(THREADS) scripts/ci.sh

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Every stage from an empty build, the whole sign-off run, then the
# project's own checks of the routed design and its extraction.
# SIGNOFF_FLAGS passes flags such as --release to the run.
signoff:
	rm -rf $(STAMP_DIR) $(SYNTH_DIR) $(FLOW_OUT) $(SIGNOFF_DIR)
	$(MAKE) view
	$(MAKE) place finish THREADS=$(THREADS)
	$(MAKE) trunk-report clock-report spare-report equiv-final reset-domains THREADS=$(THREADS)
	$(MAKE) scan-sim x-sim NETCHECK_DESIGN=$(FLOW_OUT)/leine_acq.def
	$(MAKE) route-check reset-race THREADS=$(THREADS)
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR); \
	  verdict=$$?; $(MAKE) aged-timing timing-record power-corners power-idle views views-check THREADS=$(THREADS) \
	  && exit $$verdict
