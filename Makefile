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
PICTURE      := $(FLOW_DIR)/pearlite_place.png

export FLOW_BUILD   := $(FLOW_DIR)
export NETLIST      := $(SYNTH_DIR)/pearlite.v
export FLOW_THREADS := $(LAYOUT_THREADS)

.PHONY: all synth floorplan pdn scan place flow check picture clean

all: flow check picture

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
# Clock tree, routing and ECO stages follow place in the same way.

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

flow: place

# ----------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------

check: place
	LAYOUT_DEF=$(PLACED_DEF) $(OPENROAD) scripts/check_floorplan.tcl
	LAYOUT_DEF=$(PLACED_DEF) $(OPENROAD) scripts/vt_mix.tcl

picture: place
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_IMAGE=$(PICTURE) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.hash $(FLOW_DIR)/reports $(LOG_DIR)
