# ----------------------------------------------------------------------
# Makefile    Synthesis, layout and checks of the pearlite block
# ----------------------------------------------------------------------

include tools/tools.mk

SHELL        := /bin/bash
BUILD        := build
SYNTH_DIR    := $(BUILD)/synth
FLOW_DIR     := $(BUILD)/flow
LOG_DIR      := $(FLOW_DIR)/logs

RTL_LIST     := rtl/files.f
RTL          := $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST))
CONSTRAINTS  := $(wildcard constraints/*.sdc)
FLOW_COMMON  := flow/settings.tcl flow/setup.tcl $(CONSTRAINTS) tools/tools.mk

OPENROAD     := openroad -no_init -threads 4 -exit
PLACED_DEF   := $(FLOW_DIR)/place.def
FINAL_DEF    := $(FLOW_DIR)/final.def
GDS          := $(FLOW_DIR)/pearlite.gds
PICTURE      := $(FLOW_DIR)/pearlite_place.png
ROUTED_PICTURE := $(FLOW_DIR)/pearlite_route.png
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_CONFIG := signoff/pearlite.toml
LEAKAGE_CONFIG := signoff/pearlite_leakage.toml

# Four jobs keep a whole sign-off run of this block near 30 GB
SIGNOFF_JOBS   := 4

export FLOW_BUILD   := $(FLOW_DIR)
export NETLIST      := $(SYNTH_DIR)/pearlite.v
export FLOW_THREADS := $(LAYOUT_THREADS)

.PHONY: all synth floorplan pdn scan place cts route eco gds flow check picture \
        leakage leakage-gds check-cts check-final check-leakage picture-final handoff \
        handoff-physical handoff-sdc handoff-liberty ci-flow signoff signoff-frozen \
        signoff-leakage signoff-parser-eco check-release-defs clean

all: flow check picture leakage-gds parser-eco-gds handoff

# ----------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes, not
# their dates. Its stamp holds one hash over its input files, and each
# stage counts the stamp of the stage before among its inputs.
# $(call stage,NAME,STAMP,INPUTS,OUTPUT,COMMAND)
define stage
	@mkdir -p $(dir $(2)) $(LOG_DIR)
	@hash=$$(sha256sum $(3) | sha256sum | cut -c1-64); \
	if [ -f $(2) ] && [ -f $(4) ] && [ "$$(cat $(2))" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    echo "$(1): running, log in $(LOG_DIR)/$(1).log"; \
	    rm -f $(2); \
	    if $(5) > $(LOG_DIR)/$(1).log 2>&1; then \
	        echo $$hash > $(2); \
	    else \
	        tail -n 30 $(LOG_DIR)/$(1).log; exit 1; \
	    fi; \
	fi
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synth:
	$(call stage,synth,$(SYNTH_DIR)/synth.hash,$(RTL_LIST) $(RTL) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,$(NETLIST),\
	    $(SYNTH_RUN) $(RTL_LIST) constraints/pearlite_func.sdc $(SYNTH_DIR) $(SYNTH_THREADS))

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own.

floorplan: synth
	$(call stage,floorplan,$(FLOW_DIR)/floorplan.hash,$(SYNTH_DIR)/synth.hash flow/floorplan.tcl $(FLOW_COMMON),\
	    $(FLOW_DIR)/floorplan.odb,$(ROUTER_RUN) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(FLOW_DIR)/pdn.hash,$(FLOW_DIR)/floorplan.hash flow/pdn.tcl $(FLOW_COMMON),\
	    $(FLOW_DIR)/pdn.odb,$(ROUTER_RUN) flow/pdn.tcl)

scan: pdn
	$(call stage,scan,$(FLOW_DIR)/scan.hash,$(FLOW_DIR)/pdn.hash flow/scan.tcl $(FLOW_COMMON),\
	    $(FLOW_DIR)/scan.odb,$(ROUTER_RUN) flow/scan.tcl)

place: scan
	$(call stage,place,$(FLOW_DIR)/place.hash,$(FLOW_DIR)/scan.hash flow/place.tcl $(FLOW_COMMON),\
	    $(FLOW_DIR)/place.odb,$(ROUTER_RUN) flow/place.tcl)

cts: place
	$(call stage,cts,$(FLOW_DIR)/cts.hash,$(FLOW_DIR)/place.hash flow/cts.tcl $(FLOW_COMMON),\
	    $(FLOW_DIR)/cts.odb,$(ROUTER_RUN) flow/cts.tcl)

route: cts
	$(call stage,route,$(FLOW_DIR)/route.hash,$(FLOW_DIR)/cts.hash flow/route.tcl $(FLOW_COMMON),\
	    $(FLOW_DIR)/route.odb,$(ROUTER_RUN) flow/route.tcl)

eco: route
	$(call stage,eco,$(FLOW_DIR)/eco.hash,$(FLOW_DIR)/route.hash flow/eco.tcl $(FLOW_COMMON),\
	    $(FLOW_DIR)/eco.odb,$(ROUTER_RUN) flow/eco.tcl)

# The routed DEF is merged with the cell layouts by KLayout
gds: eco
	$(call stage,gds,$(FLOW_DIR)/gds.hash,$(FLOW_DIR)/eco.hash flow/gds.py,\
	    $(GDS),$(KLAYOUT_PYTHON) flow/gds.py $(FINAL_DEF) $(GDS))

# The frozen design ends with the timing ECO and its GDS
flow: gds

# ----------------------------------------------------------------------
# Leakage-recovery ECO
# ----------------------------------------------------------------------

# Cells with slack are swapped to RVT on a copy of the frozen routed
# database, in a build folder of its own, so that the frozen database
# stays as the flow wrote it. The script holds its own settings.
LEAKAGE_DIR := $(BUILD)/leakage
LEAKAGE_DEF := $(LEAKAGE_DIR)/final.def
LEAKAGE_GDS := $(LEAKAGE_DIR)/pearlite.gds

leakage leakage-gds: private LOG_DIR := $(LEAKAGE_DIR)/logs

leakage: eco
	$(call stage,leakage,$(LEAKAGE_DIR)/leakage.hash,$(FLOW_DIR)/eco.hash flow/leakage.tcl $(FLOW_COMMON),\
	    $(LEAKAGE_DIR)/leakage.odb,cp $(FLOW_DIR)/eco.odb $(LEAKAGE_DIR)/start.odb && \
	    FLOW_BUILD=$(LEAKAGE_DIR) $(ROUTER_RUN) flow/leakage.tcl)

leakage-gds: leakage
	$(call stage,leakage-gds,$(LEAKAGE_DIR)/gds.hash,$(LEAKAGE_DIR)/leakage.hash flow/gds.py,\
	    $(LEAKAGE_GDS),$(KLAYOUT_PYTHON) flow/gds.py $(LEAKAGE_DEF) $(LEAKAGE_GDS))

# ----------------------------------------------------------------------
# Parser counting ECO
# ----------------------------------------------------------------------

# Release 1.1 changes the parser's overflow rule and counts its lost first
# beats. The RTL, model, bench and cases of the change are a patch, which
# is applied to a copy of the frozen sources. The patched RTL is
# synthesised with the frozen settings, and the cones that differ from
# the release 1.0 layout are copied into a copy of its database.
PARSER_ECO_DIR     := $(BUILD)/parser_eco
PARSER_ECO_SRC     := $(PARSER_ECO_DIR)/src
PARSER_ECO_PATCH   := eco/parser_counting.patch
PARSER_ECO_NETLIST := $(PARSER_ECO_DIR)/synth/pearlite.v
PARSER_ECO_DEF     := $(PARSER_ECO_DIR)/final.def
PARSER_ECO_GDS     := $(PARSER_ECO_DIR)/pearlite.gds
PARSER_ECO_CONFIG  := signoff/pearlite_parser_eco.toml
PARSER_ECO_INPUTS  := $(RTL_LIST) $(RTL) design.json $(sort $(wildcard model/* tb/*.sv tb/models/* tests/cases/*))
ECO_LIBERTY        := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib.gz)) \
                      $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                      $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                      $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

.PHONY: parser-eco-src parser-eco-synth parser-eco-changes parser-eco parser-eco-gds check-parser-eco \
        picture-parser-eco

parser-eco-src parser-eco-synth parser-eco-changes parser-eco parser-eco-gds: private LOG_DIR := $(PARSER_ECO_DIR)/logs

parser-eco-src:
	$(call stage,parser-eco-src,$(PARSER_ECO_DIR)/src.hash,$(PARSER_ECO_PATCH) $(PARSER_ECO_INPUTS) scripts/eco_design.py,\
	    $(PARSER_ECO_SRC)/design.json,rm -rf $(PARSER_ECO_SRC) && mkdir -p $(PARSER_ECO_SRC) && \
	    cp -r rtl model tb tests design.json $(PARSER_ECO_SRC)/ && \
	    patch -p1 -s -d $(PARSER_ECO_SRC) < $(PARSER_ECO_PATCH) && python3 scripts/eco_design.py $(PARSER_ECO_SRC))

parser-eco-synth: parser-eco-src
	$(call stage,parser-eco-synth,$(PARSER_ECO_DIR)/synth.hash,$(PARSER_ECO_DIR)/src.hash $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,\
	    $(PARSER_ECO_NETLIST),$(SYNTH_RUN) $(PARSER_ECO_SRC)/files.f constraints/pearlite_func.sdc \
	    $(PARSER_ECO_DIR)/synth $(SYNTH_THREADS))

# The release 1.0 layout's netlist and the patched netlist are compared
parser-eco-changes: parser-eco-synth leakage-gds $(BUILD)/checks/pearlite_leakage.v
	$(call stage,parser-eco-changes,$(PARSER_ECO_DIR)/changes.hash,$(PARSER_ECO_DIR)/synth.hash $(LEAKAGE_DIR)/leakage.hash scripts/eco_cones.py,\
	    $(PARSER_ECO_DIR)/changes.txt,python3 scripts/eco_cones.py --layout $(BUILD)/checks/pearlite_leakage.v \
	    --target $(PARSER_ECO_NETLIST) --def $(LEAKAGE_DEF) --liberty $(ECO_LIBERTY) --out $(PARSER_ECO_DIR)/changes.txt)

parser-eco: parser-eco-changes
	$(call stage,parser-eco,$(PARSER_ECO_DIR)/parser_eco.hash,$(PARSER_ECO_DIR)/changes.hash $(LEAKAGE_DIR)/leakage.hash flow/parser_eco.tcl $(FLOW_COMMON),\
	    $(PARSER_ECO_DIR)/parser_eco.odb,cp $(LEAKAGE_DIR)/leakage.odb $(PARSER_ECO_DIR)/start.odb && \
	    ECO_CHANGES=$(PARSER_ECO_DIR)/changes.txt FLOW_BUILD=$(PARSER_ECO_DIR) NETLIST=$(PARSER_ECO_NETLIST) \
	    $(ROUTER_RUN) flow/parser_eco.tcl)

parser-eco-gds: parser-eco
	$(call stage,parser-eco-gds,$(PARSER_ECO_DIR)/gds.hash,$(PARSER_ECO_DIR)/parser_eco.hash flow/gds.py,\
	    $(PARSER_ECO_GDS),$(KLAYOUT_PYTHON) flow/gds.py $(PARSER_ECO_DEF) $(PARSER_ECO_GDS))

# ----------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------

# Release 1.2 gives back the margin that release 1.1 spent, on a copy of
# its database, and changes no function. Release 1.0's port wires are
# restored, and the ECO starts from release 1.1's own extraction.
TIMING_ECO_DIR := $(BUILD)/timing_eco
TIMING_ECO_DEF := $(TIMING_ECO_DIR)/final.def
TIMING_ECO_GDS := $(TIMING_ECO_DIR)/pearlite.gds

.PHONY: timing-eco timing-eco-gds check-timing-eco picture-timing-eco

timing-eco timing-eco-gds: private LOG_DIR := $(TIMING_ECO_DIR)/logs

TIMING_ECO_RUN := FLOW_BUILD=$(TIMING_ECO_DIR) NETLIST=$(PARSER_ECO_NETLIST) \
                  START_SPEF=$(PARSER_ECO_DIR)/parser_eco.spef REFERENCE_DEF=$(LEAKAGE_DEF) \
                  REFERENCE_WIRES=$(TIMING_ECO_DIR)/reference_wires.txt

timing-eco: parser-eco leakage
	$(call stage,timing-eco,$(TIMING_ECO_DIR)/timing_eco.hash,$(PARSER_ECO_DIR)/parser_eco.hash $(LEAKAGE_DIR)/leakage.hash flow/timing_eco.tcl $(FLOW_COMMON),\
	    $(TIMING_ECO_DIR)/timing_eco.odb,cp $(PARSER_ECO_DIR)/parser_eco.odb $(TIMING_ECO_DIR)/start.odb && \
	    $(TIMING_ECO_RUN) TIMING_ECO_STEP=reference REFERENCE_DB=$(LEAKAGE_DIR)/leakage.odb \
	    $(ROUTER_RUN) flow/timing_eco.tcl && \
	    $(TIMING_ECO_RUN) $(ROUTER_RUN) flow/timing_eco.tcl)

timing-eco-gds: timing-eco
	$(call stage,timing-eco-gds,$(TIMING_ECO_DIR)/gds.hash,$(TIMING_ECO_DIR)/timing_eco.hash flow/gds.py,\
	    $(TIMING_ECO_GDS),$(KLAYOUT_PYTHON) flow/gds.py $(TIMING_ECO_DEF) $(TIMING_ECO_GDS))

# ----------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------

check: place
	LAYOUT_DEF=$(PLACED_DEF) $(OPENROAD) scripts/check_floorplan.tcl
	LAYOUT_DEF=$(PLACED_DEF) $(OPENROAD) scripts/vt_mix.tcl

picture: place
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_IMAGE=$(PICTURE) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# Clock trees at both corners, on the placed tree and on the final layout
check-cts: cts
	LAYOUT_DEF=$(FLOW_DIR)/cts.def CLOCK_CORNER=SS $(OPENROAD) scripts/clock_tree.tcl
	LAYOUT_DEF=$(FLOW_DIR)/cts.def CLOCK_CORNER=FF $(OPENROAD) scripts/clock_tree.tcl

# Every check runs, and the target fails if any did. The RVT floor
# belongs to the leakage ECO, so the frozen layout is checked without it.
RVT_MINIMUM := 0.30

check-final: gds
	@status=0; \
	LAYOUT_DEF=$(FINAL_DEF) CLOCK_CORNER=SS $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	LAYOUT_DEF=$(FINAL_DEF) CLOCK_CORNER=FF $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	LAYOUT_DEF=$(FINAL_DEF) $(OPENROAD) scripts/vt_mix.tcl || status=1; \
	LAYOUT_DEF=$(FINAL_DEF) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

check-leakage: leakage-gds
	@status=0; \
	LAYOUT_DEF=$(LEAKAGE_DEF) CLOCK_CORNER=SS $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	LAYOUT_DEF=$(LEAKAGE_DEF) CLOCK_CORNER=FF $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	LAYOUT_DEF=$(LEAKAGE_DEF) RVT_MINIMUM=$(RVT_MINIMUM) $(OPENROAD) scripts/vt_mix.tcl || status=1; \
	LAYOUT_DEF=$(LEAKAGE_DEF) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

check-parser-eco: parser-eco-gds
	@status=0; \
	LAYOUT_DEF=$(PARSER_ECO_DEF) CLOCK_CORNER=SS $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	LAYOUT_DEF=$(PARSER_ECO_DEF) CLOCK_CORNER=FF $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	LAYOUT_DEF=$(PARSER_ECO_DEF) RVT_MINIMUM=$(RVT_MINIMUM) $(OPENROAD) scripts/vt_mix.tcl || status=1; \
	LAYOUT_DEF=$(PARSER_ECO_DEF) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

check-timing-eco: timing-eco-gds
	@status=0; \
	LAYOUT_DEF=$(TIMING_ECO_DEF) CLOCK_CORNER=SS $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	LAYOUT_DEF=$(TIMING_ECO_DEF) CLOCK_CORNER=FF $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	LAYOUT_DEF=$(TIMING_ECO_DEF) RVT_MINIMUM=$(RVT_MINIMUM) $(OPENROAD) scripts/vt_mix.tcl || status=1; \
	LAYOUT_DEF=$(TIMING_ECO_DEF) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

picture-final: gds
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_IMAGE=$(ROUTED_PICTURE) LAYOUT_VIEW=routed QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

picture-parser-eco: parser-eco-gds
	LAYOUT_DEF=$(PARSER_ECO_DEF) LAYOUT_IMAGE=$(PARSER_ECO_DIR)/pearlite_route.png LAYOUT_VIEW=routed \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

picture-timing-eco: timing-eco-gds
	LAYOUT_DEF=$(TIMING_ECO_DEF) LAYOUT_IMAGE=$(TIMING_ECO_DIR)/pearlite_route.png LAYOUT_VIEW=routed \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The views of the leakage ECO's layout for chip integration: GDS, LEF
# abstract, netlists, SPEF, each mode's constraints, and a Liberty model
# per mode and corner. Each session writes one part, and each Liberty
# model has a session to its own corner.
# The views are those of release 1.2. HANDOFF_RELEASE=1.0 and 1.1 write
# the older releases' views, release 1.0's into build/handoff, where its
# sign-off finds them.
HANDOFF_RELEASE ?= 1.2
ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF_DIR    ?= $(BUILD)/handoff
HANDOFF_LAYOUT := leakage
HANDOFF_FLOW   := $(LEAKAGE_DIR)
HANDOFF_STAGE  := leakage
HANDOFF_GDS    := $(LEAKAGE_GDS)
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_DIR    ?= $(BUILD)/handoff-1.1
HANDOFF_LAYOUT := parser-eco
HANDOFF_FLOW   := $(PARSER_ECO_DIR)
HANDOFF_STAGE  := parser_eco
HANDOFF_GDS    := $(PARSER_ECO_GDS)
else ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_DIR    ?= $(BUILD)/handoff-1.2
HANDOFF_LAYOUT := timing-eco
HANDOFF_FLOW   := $(TIMING_ECO_DIR)
HANDOFF_STAGE  := timing_eco
HANDOFF_GDS    := $(TIMING_ECO_GDS)
else
$(error HANDOFF_RELEASE must be 1.0, 1.1 or 1.2)
endif
HANDOFF_INPUTS := $(HANDOFF_FLOW)/$(HANDOFF_STAGE).hash flow/handoff.tcl $(FLOW_COMMON)
HANDOFF_VIEWS  := $(HANDOFF_DIR)/physical.hash $(HANDOFF_INPUTS)
HANDOFF_RUN    := HANDOFF_DIR=$(HANDOFF_DIR) FLOW_BUILD=$(HANDOFF_FLOW) HANDOFF_STAGE=$(HANDOFF_STAGE) \
                  $(ROUTER_RUN) flow/handoff.tcl

handoff-physical: $(HANDOFF_LAYOUT)
	$(call stage,handoff-physical,$(HANDOFF_DIR)/physical.hash,$(HANDOFF_INPUTS),\
	    $(HANDOFF_DIR)/pearlite.spef,HANDOFF_VIEW=physical $(HANDOFF_RUN))

handoff-sdc: handoff-physical
	$(call stage,handoff-sdc-func,$(HANDOFF_DIR)/sdc-func.hash,$(HANDOFF_VIEWS),\
	    $(HANDOFF_DIR)/pearlite_func.sdc,HANDOFF_VIEW=sdc HANDOFF_MODE=func $(HANDOFF_RUN))
	$(call stage,handoff-sdc-shift,$(HANDOFF_DIR)/sdc-shift.hash,$(HANDOFF_VIEWS),\
	    $(HANDOFF_DIR)/pearlite_shift.sdc,HANDOFF_VIEW=sdc HANDOFF_MODE=shift $(HANDOFF_RUN))

handoff-liberty: handoff-physical
	$(call stage,handoff-func-ss,$(HANDOFF_DIR)/func-ss.hash,$(HANDOFF_VIEWS),\
	    $(HANDOFF_DIR)/pearlite_func_ss.lib,HANDOFF_VIEW=timing HANDOFF_MODE=func HANDOFF_CORNER=SS $(HANDOFF_RUN))
	$(call stage,handoff-func-tt,$(HANDOFF_DIR)/func-tt.hash,$(HANDOFF_VIEWS),\
	    $(HANDOFF_DIR)/pearlite_func_tt.lib,HANDOFF_VIEW=timing HANDOFF_MODE=func HANDOFF_CORNER=TT $(HANDOFF_RUN))
	$(call stage,handoff-func-ff,$(HANDOFF_DIR)/func-ff.hash,$(HANDOFF_VIEWS),\
	    $(HANDOFF_DIR)/pearlite_func_ff.lib,HANDOFF_VIEW=timing HANDOFF_MODE=func HANDOFF_CORNER=FF $(HANDOFF_RUN))
	$(call stage,handoff-shift-ss,$(HANDOFF_DIR)/shift-ss.hash,$(HANDOFF_VIEWS),\
	    $(HANDOFF_DIR)/pearlite_shift_ss.lib,HANDOFF_VIEW=timing HANDOFF_MODE=shift HANDOFF_CORNER=SS $(HANDOFF_RUN))
	$(call stage,handoff-shift-tt,$(HANDOFF_DIR)/shift-tt.hash,$(HANDOFF_VIEWS),\
	    $(HANDOFF_DIR)/pearlite_shift_tt.lib,HANDOFF_VIEW=timing HANDOFF_MODE=shift HANDOFF_CORNER=TT $(HANDOFF_RUN))
	$(call stage,handoff-shift-ff,$(HANDOFF_DIR)/shift-ff.hash,$(HANDOFF_VIEWS),\
	    $(HANDOFF_DIR)/pearlite_shift_ff.lib,HANDOFF_VIEW=timing HANDOFF_MODE=shift HANDOFF_CORNER=FF $(HANDOFF_RUN))

handoff: $(HANDOFF_LAYOUT)-gds handoff-physical handoff-sdc handoff-liberty
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/pearlite.gds
	@cd $(HANDOFF_DIR) && ls -l pearlite.gds pearlite.lef pearlite.v pearlite_pg.v pearlite.spef \
	    pearlite_func.sdc pearlite_shift.sdc pearlite_func_ss.lib pearlite_func_tt.lib pearlite_func_ff.lib \
	    pearlite_shift_ss.lib pearlite_shift_tt.lib pearlite_shift_ff.lib

# ----------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------

# The flow through detailed routing, held to the router's figures and
# the open items in signoff/pending
ci-flow: route
	tclsh scripts/route_check.tcl $(FLOW_DIR)/reports signoff/pending

# make signoff runs the whole sign-off of the newest release, 1.2, beside
# the project's own checks on its layout. Its build remakes the frozen
# database, release 1.0 and release 1.1 from the committed files, and
# their DEFs are held byte for byte to those that records 015, 014 and
# 017 signed off, so their sign-off stands without a run of its own. Two
# whole runs side by side ran out of the machine's 48 GB (run 012), so
# signoff-frozen, signoff-leakage and signoff-parser-eco run the older
# releases again on their own. SIGNOFF_FLAGS can add --record or
# --release to every run, and FROZEN_SIGNOFF_FLAGS, LEAKAGE_SIGNOFF_FLAGS,
# PARSER_ECO_SIGNOFF_FLAGS and TIMING_ECO_SIGNOFF_FLAGS to one each.
SIGNOFF_FLAGS            ?=
FROZEN_SIGNOFF_FLAGS     ?= $(SIGNOFF_FLAGS)
LEAKAGE_SIGNOFF_FLAGS    ?= $(SIGNOFF_FLAGS)
PARSER_ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_LOGS  := $(BUILD)/signoff-logs
RELEASE_DEFS  := runs/release-defs.sha256

signoff: signoff-timing-eco

# The frozen, release 1.0 and release 1.1 DEFs as they stand, against the
# sums of the signed-off ones
check-release-defs:
	sha256sum -c $(RELEASE_DEFS)

# The fault scan_enable_tied damages the placed netlist, so it is built
# here although the own checks shift the final one. (CHECK_DIR is set
# further down, so the path is written out.)
signoff-frozen: flow $(BUILD)/checks/pearlite_place.v
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(FROZEN_SIGNOFF_FLAGS) \
	    > $(SIGNOFF_LOGS)/pearlite.log 2>&1 & job=$$!; \
	tclsh scripts/route_check.tcl $(FLOW_DIR)/reports signoff/pending || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory picture-final || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_DIR)/eco.odb || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(CHECK_DIR)/pearlite_final.v || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(CHECK_DIR)/pearlite_final.v || status=1; \
	wait $$job || status=1; tail -n 40 $(SIGNOFF_LOGS)/pearlite.log; \
	exit $$status

signoff-leakage: leakage-gds
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.0
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	signoff run $(LEAKAGE_CONFIG) -j $(SIGNOFF_JOBS) $(LEAKAGE_SIGNOFF_FLAGS) \
	    > $(SIGNOFF_LOGS)/pearlite_leakage.log 2>&1 & job=$$!; \
	$(MAKE) --no-print-directory check-leakage || status=1; \
	$(MAKE) --no-print-directory check-views HANDOFF_RELEASE=1.0 LAYOUT_DEF=$(LEAKAGE_DEF) || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LEAKAGE_DIR)/leakage.odb EQUIV_DIR=$(BUILD)/equiv-leakage || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(CHECK_DIR)/pearlite_leakage.v || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(CHECK_DIR)/pearlite_leakage.v || status=1; \
	wait $$job || status=1; tail -n 40 $(SIGNOFF_LOGS)/pearlite_leakage.log; \
	exit $$status

signoff-parser-eco: parser-eco-gds leakage-gds flow
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.1
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	signoff run $(PARSER_ECO_CONFIG) -j $(SIGNOFF_JOBS) $(PARSER_ECO_SIGNOFF_FLAGS) \
	    > $(SIGNOFF_LOGS)/pearlite_parser_eco.log 2>&1 & job=$$!; \
	$(MAKE) --no-print-directory check-release-defs || status=1; \
	$(MAKE) --no-print-directory check-parser-eco || status=1; \
	$(MAKE) --no-print-directory picture-parser-eco || status=1; \
	$(MAKE) --no-print-directory check-views HANDOFF_RELEASE=1.1 LAYOUT_DEF=$(PARSER_ECO_DEF) || status=1; \
	$(MAKE) --no-print-directory check-views VIEW_PARTS=pins HANDOFF_RELEASE=1.1 LAYOUT_DEF=$(LEAKAGE_DEF) || status=1; \
	$(MAKE) --no-print-directory compare-models-1.1 || status=1; \
	$(MAKE) --no-print-directory equiv-parser-eco || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(CHECK_DIR)/pearlite_parser_eco.v || status=1; \
	$(MAKE) --no-print-directory xcheck-parser-eco || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(CHECK_DIR)/pearlite_parser_eco.v || status=1; \
	wait $$job || status=1; tail -n 40 $(SIGNOFF_LOGS)/pearlite_parser_eco.log; \
	exit $$status

TIMING_ECO_CONFIG        := signoff/pearlite_timing_eco.toml
TIMING_ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

signoff-timing-eco: timing-eco-gds parser-eco-gds leakage-gds flow
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.2
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	signoff run $(TIMING_ECO_CONFIG) -j $(SIGNOFF_JOBS) $(TIMING_ECO_SIGNOFF_FLAGS) \
	    > $(SIGNOFF_LOGS)/pearlite_timing_eco.log 2>&1 & job=$$!; \
	$(MAKE) --no-print-directory check-release-defs || status=1; \
	$(MAKE) --no-print-directory check-timing-eco || status=1; \
	$(MAKE) --no-print-directory picture-timing-eco || status=1; \
	$(MAKE) --no-print-directory check-views HANDOFF_RELEASE=1.2 LAYOUT_DEF=$(TIMING_ECO_DEF) || status=1; \
	$(MAKE) --no-print-directory check-views VIEW_PARTS=pins HANDOFF_RELEASE=1.2 LAYOUT_DEF=$(LEAKAGE_DEF) || status=1; \
	$(MAKE) --no-print-directory check-port-wires LAYOUT_DEF=$(TIMING_ECO_DEF) || status=1; \
	$(MAKE) --no-print-directory compare-models || status=1; \
	$(MAKE) --no-print-directory equiv-timing-eco || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(CHECK_DIR)/pearlite_timing_eco.v || status=1; \
	$(MAKE) --no-print-directory xcheck-parser-eco || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(CHECK_DIR)/pearlite_timing_eco.v || status=1; \
	wait $$job || status=1; tail -n 40 $(SIGNOFF_LOGS)/pearlite_timing_eco.log; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.spef $(FLOW_DIR)/*.gds \
	    $(FLOW_DIR)/*.hash $(FLOW_DIR)/reports $(LOG_DIR) $(LEAKAGE_DIR) $(PARSER_ECO_DIR) \
	    $(TIMING_ECO_DIR) $(BUILD)/handoff $(BUILD)/handoff-1.1 $(BUILD)/handoff-1.2

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The default is the database of the last layout stage that exists, in
# the order of EQUIV_STAGES, written out as Verilog by the router. A
# database older than the one before it is left from an earlier run and
# ends the search. Any netlist or database can be given instead (make
# equiv EQUIV_NETLIST=build/synth/pearlite.v), and then only synthesis
# is brought up to date for its stages.
EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_STAGES  := scan place cts route eco
EQUIV_NETLIST ?=

.PHONY: equiv equiv-parser-eco equiv-timing-eco

equiv: $(if $(EQUIV_NETLIST),synth,flow)
	@netlist="$(EQUIV_NETLIST)"; \
	if [ -z "$$netlist" ]; then \
	    for stage in $(EQUIV_STAGES); do \
	        database=$(FLOW_DIR)/$$stage.odb; \
	        if [ ! -f $$database ] || [ -n "$$netlist" -a $$database -ot "$$netlist" ]; then break; fi; \
	        netlist=$$database; \
	    done; \
	fi; \
	if [ -z "$$netlist" ]; then echo "equiv: no layout database to prove"; exit 1; fi; \
	mkdir -p $(EQUIV_DIR); \
	$(EQUIV_RUN) $(RTL_LIST) $$netlist $(SYNTH_DIR)/stages $(EQUIV_DIR) $(EQUIV_THREADS) $(EQUIV_BUDGET)

# The parser counting ECO's database against the patched RTL, with the
# patched synthesis's stages as hints
equiv-parser-eco: parser-eco
	@mkdir -p $(BUILD)/equiv-parser-eco
	$(EQUIV_RUN) $(PARSER_ECO_SRC)/files.f $(PARSER_ECO_DIR)/parser_eco.odb $(PARSER_ECO_DIR)/synth/stages \
	    $(BUILD)/equiv-parser-eco $(EQUIV_THREADS) $(EQUIV_BUDGET)

# The timing ECO's database against the same patched RTL, since release
# 1.2 changes no function
equiv-timing-eco: timing-eco parser-eco-synth
	@mkdir -p $(BUILD)/equiv-timing-eco
	$(EQUIV_RUN) $(PARSER_ECO_SRC)/files.f $(TIMING_ECO_DIR)/timing_eco.odb $(PARSER_ECO_DIR)/synth/stages \
	    $(BUILD)/equiv-timing-eco $(EQUIV_THREADS) $(EQUIV_BUDGET)

# ----------------------------------------------------------------------
# Scan shift and reset simulations
# ----------------------------------------------------------------------

# SCAN_NETLIST may name a routed netlist in place of the placed one,
# and XCHECK_NETLIST names the netlist that xcheck-netlist runs.
CHECK_DIR      := $(BUILD)/checks
CELL_DIR       := $(CHECK_DIR)/cells
KIT_VERILOG    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS    := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
SCAN_NETLIST   ?= $(CHECK_DIR)/pearlite_place.v
SCAN_TABLE     := $(CHECK_DIR)/scan_chains.txt
XCHECK_NETLIST ?= $(NETLIST)

.PHONY: scan-sim xcheck xcheck-netlist xcheck-parser-eco

# The kit models RVT cells only. Each Vt gets a renamed copy, without
# the primitive tables, which only the kit's sequential cells use and
# which tests/scan/seq_cells.v replaces.
$(CELL_DIR)/cells.f: tests/scan/seq_cells.v
	@mkdir -p $(CELL_DIR)
	@rm -f $@.new
	@for vt in L SL R; do \
	    for model in $(KIT_VERILOG)/asap7sc7p5t_AO_RVT_TT_201020.v \
	                 $(KIT_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	                 $(KIT_VERILOG)/asap7sc7p5t_OA_RVT_TT_201020.v \
	                 $(KIT_VERILOG)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	                 $(KIT_VERILOG)/empty.v tests/scan/seq_cells.v; do \
	        copy=$(CELL_DIR)/$${vt}_$$(basename $$model); \
	        awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $$model \
	            | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $$copy || exit 1; \
	        grep -q '^module' $$copy || { echo "no cell models in $$model"; exit 1; }; \
	        echo $$copy >> $@.new; \
	    done; \
	done
	@mv $@.new $@

# A netlist of any layout stage's DEF, such as pearlite_final.v, and of
# the leakage ECO's DEF
$(CHECK_DIR)/pearlite_place.v: place
$(CHECK_DIR)/pearlite_leakage.v: $(LEAKAGE_DEF)
	@mkdir -p $(CHECK_DIR)
	LAYOUT_DEF=$< LAYOUT_NETLIST=$@ $(OPENROAD) scripts/def_netlist.tcl > $(CHECK_DIR)/def_netlist.log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/def_netlist.log; exit 1; }
$(CHECK_DIR)/pearlite_parser_eco.v: $(PARSER_ECO_DEF)
	@mkdir -p $(CHECK_DIR)
	LAYOUT_DEF=$< LAYOUT_NETLIST=$@ $(OPENROAD) scripts/def_netlist.tcl > $(CHECK_DIR)/def_netlist.log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/def_netlist.log; exit 1; }
$(CHECK_DIR)/pearlite_timing_eco.v: $(TIMING_ECO_DEF)
	@mkdir -p $(CHECK_DIR)
	LAYOUT_DEF=$< LAYOUT_NETLIST=$@ $(OPENROAD) scripts/def_netlist.tcl > $(CHECK_DIR)/def_netlist.log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/def_netlist.log; exit 1; }
$(CHECK_DIR)/pearlite_%.v: $(FLOW_DIR)/%.def
	@mkdir -p $(CHECK_DIR)
	LAYOUT_DEF=$< LAYOUT_NETLIST=$@ $(OPENROAD) scripts/def_netlist.tcl > $(CHECK_DIR)/def_netlist.log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/def_netlist.log; exit 1; }

scan-sim: $(SCAN_NETLIST) $(CELL_DIR)/cells.f
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_TABLE=$(SCAN_TABLE) $(OPENROAD) scripts/scan_chains.tcl \
	    > $(CHECK_DIR)/scan_chains.log 2>&1 || { tail -n 5 $(CHECK_DIR)/scan_chains.log; exit 1; }
	$(SIM_RUN) $(SIM_NETLIST) -f $(CELL_DIR)/cells.f $(SCAN_NETLIST) $(SRAM_MODELS) \
	    tests/scan/scan_shift_tb.sv --top scan_shift_tb +chains=$(SCAN_TABLE)

xcheck: $(CELL_DIR)/cells.f
	$(SIM_RUN) $(RTL) $(SRAM_MODELS) $(CELL_DIR)/L_seq_cells.v tb/xcheck_tb.sv --top xcheck_tb

# The four-state reset check on release 1.1's patched RTL
xcheck-parser-eco: parser-eco-src $(CELL_DIR)/cells.f
	$(SIM_RUN) $$(cat $(PARSER_ECO_SRC)/files.f) $(SRAM_MODELS) $(CELL_DIR)/L_seq_cells.v tb/xcheck_tb.sv --top xcheck_tb

xcheck-netlist: $(XCHECK_NETLIST) $(CELL_DIR)/cells.f
	$(SIM_RUN) $(SIM_NETLIST) -f $(CELL_DIR)/cells.f $(XCHECK_NETLIST) $(SRAM_MODELS) \
	    tb/xcheck_tb.sv --top xcheck_tb

# ----------------------------------------------------------------------
# Ordering model checks (outside CI)
# ----------------------------------------------------------------------

include formal/model.mk

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The bench, mutants and coverage run beside the flow, and the early
# sign-off run starts as soon as the design is placed. Every part runs
# and the target fails if any failed.
CI_DIR     := $(BUILD)/ci
CI_SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j 4

.PHONY: ci
ci:
	@mkdir -p $(CI_DIR); status=0; \
	$(CI_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function \
	    > $(CI_DIR)/function.log 2>&1 & function_job=$$!; \
	eco_job=""; \
	timing_job=""; \
	if $(MAKE) --no-print-directory parser-eco-src; then \
	    signoff run $(PARSER_ECO_CONFIG) -j 2 --only lock,design,bench --out $(CI_DIR)/parser_eco \
	        > $(CI_DIR)/parser_eco.log 2>&1 & eco_job=$$!; \
	    signoff run $(TIMING_ECO_CONFIG) -j 2 --only lock,design,bench --out $(CI_DIR)/timing_eco \
	        > $(CI_DIR)/timing_eco.log 2>&1 & timing_job=$$!; \
	else status=1; fi; \
	$(MAKE) --no-print-directory place check || status=1; \
	early_job=""; \
	if [ -f $(PLACED_DEF) ]; then \
	    $(CI_SIGNOFF) --early $(PLACED_DEF) --out $(CI_DIR)/early > $(CI_DIR)/early.log 2>&1 & early_job=$$!; \
	fi; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_DIR)/route.odb || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	wait $$function_job || status=1; \
	tail -n 12 $(CI_DIR)/function.log; \
	if [ -n "$$eco_job" ]; then wait $$eco_job || status=1; tail -n 6 $(CI_DIR)/parser_eco.log; \
	else echo "release 1.1 bench: no patched sources"; status=1; fi; \
	if [ -n "$$timing_job" ]; then wait $$timing_job || status=1; tail -n 6 $(CI_DIR)/timing_eco.log; \
	else echo "release 1.2 bench: no patched sources"; status=1; fi; \
	if [ -n "$$early_job" ]; then wait $$early_job || status=1; tail -n 12 $(CI_DIR)/early.log; \
	else echo "early sign-off: no placed design"; status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------
# Own checks on given files
# ----------------------------------------------------------------------

# These check a layout, report or netlist as it stands and rebuild
# nothing, so they also serve on a copy whose files were damaged on
# purpose. LAYOUT_DEF and SCAN_NETLIST name other files.
LAYOUT_DEF    ?= $(FINAL_DEF)
CLOCK_CORNERS ?= SS FF
ROUTE_REPORTS ?= $(FLOW_DIR)/reports

.PHONY: check-def floorplan-def vt-mix-def clock-tree-def route-figures scan-sim-netlist

check-def: floorplan-def vt-mix-def

floorplan-def:
	LAYOUT_DEF=$(LAYOUT_DEF) $(OPENROAD) scripts/check_floorplan.tcl

# The RVT floor holds only on the leakage ECO's layout (VT_FLOOR=0.30)
VT_FLOOR ?= 0

vt-mix-def:
	LAYOUT_DEF=$(LAYOUT_DEF) RVT_MINIMUM=$(VT_FLOOR) $(OPENROAD) scripts/vt_mix.tcl

# A routed DEF is extracted at each corner, which takes about ten
# minutes a corner on the final DEF.
clock-tree-def:
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    LAYOUT_DEF=$(LAYOUT_DEF) CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	done; \
	exit $$status

route-figures:
	tclsh scripts/route_check.tcl $(ROUTE_REPORTS) signoff/pending

scan-sim-netlist: $(CELL_DIR)/cells.f
	@test -f $(SCAN_NETLIST) || { echo "FAIL scan_shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_TABLE=$(SCAN_TABLE) $(OPENROAD) scripts/scan_chains.tcl \
	    > $(CHECK_DIR)/scan_chains.log 2>&1 || { tail -n 5 $(CHECK_DIR)/scan_chains.log; exit 1; }
	$(SIM_RUN) $(SIM_NETLIST) -f $(CELL_DIR)/cells.f $(SCAN_NETLIST) $(SRAM_MODELS) \
	    tests/scan/scan_shift_tb.sv --top scan_shift_tb +chains=$(SCAN_TABLE)

# The hand-off views against the final DEF and against flat timing of
# their own netlist and SPEF. Each mode and corner takes about three
# minutes, so the shift mode is timed at SS and FF alone. HANDOFF_DIR,
# LAYOUT_DEF and LAYOUT_SPEF name other files.
LAYOUT_SPEF        ?= $(HANDOFF_DIR)/pearlite.spef
VIEW_PARTS         ?= pins timing
VIEW_CORNERS_FUNC  ?= SS TT FF
VIEW_CORNERS_SHIFT ?= SS FF
VIEW_RUN           := HANDOFF_DIR=$(HANDOFF_DIR) LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_SPEF=$(LAYOUT_SPEF) \
                      $(OPENROAD) scripts/check_views.tcl

.PHONY: check-views compare-models compare-models-1.1 check-port-wires

# Every point of every table of release 1.2's models against release
# 1.0's, held to 2 ps but for the waived arcs, and against release 1.1's,
# reported only. compare-models-1.1 reports release 1.1 against 1.0.
MODEL_WAIVERS := signoff/model_waivers.txt

compare-models:
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.0
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.1
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.2
	python3 scripts/compare_models.py $(BUILD)/handoff-1.1 $(BUILD)/handoff-1.2 --report-only
	python3 scripts/compare_models.py $(BUILD)/handoff $(BUILD)/handoff-1.2 --waivers $(MODEL_WAIVERS)

compare-models-1.1:
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.0
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.1
	python3 scripts/compare_models.py $(BUILD)/handoff $(BUILD)/handoff-1.1 --report-only

# The wires of every port net of LAYOUT_DEF against release 1.0's
PORT_WIRES_REFERENCE ?= $(LEAKAGE_DEF)

check-port-wires:
	python3 scripts/check_port_wires.py $(PORT_WIRES_REFERENCE) $(LAYOUT_DEF)

check-views:
	@status=0; \
	if [[ " $(VIEW_PARTS) " == *" pins "* ]]; then \
	    VIEW_CHECK=pins $(VIEW_RUN) || status=1; \
	fi; \
	if [[ " $(VIEW_PARTS) " == *" timing "* ]]; then \
	    for corner in $(VIEW_CORNERS_FUNC); do \
	        VIEW_CHECK=timing VIEW_MODE=func VIEW_CORNER=$$corner $(VIEW_RUN) || status=1; \
	    done; \
	    for corner in $(VIEW_CORNERS_SHIFT); do \
	        VIEW_CHECK=timing VIEW_MODE=shift VIEW_CORNER=$$corner $(VIEW_RUN) || status=1; \
	    done; \
	fi; \
	exit $$status
