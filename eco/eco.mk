# ---------------------------------------------------------------------------
# eco.mk: functional ECO of the top on release 1.0's routed layout
# ---------------------------------------------------------------------------

# Start layout
# Release 1.0 is built again from its own commit's tree, in a folder of its
# own, and its top database must match the checksums of the release. The
# commit is named in the checksum file.
ECO_RELEASE      := $(shell sed -n 's/^\# release commit //p' eco/release-1.0.sha256)
ECO_BASE         := $(CURDIR)/build/release-1.0
ECO_BASE_RESULTS := $(ECO_BASE)/build/top-flow/results/asap7/xeng_top/base
ECO_BASE_NETLIST := $(ECO_BASE)/build/top-synth/xeng_top.v
ECO_START        := $(ECO_BASE_RESULTS)/6_final.odb

# ECO results, as a variant of the top's flow
TOP_ECO_RESULTS  := $(TOP_FINAL_RESULTS)
TOP_ECO_LOGS     := $(TOP_FINAL_LOGS)
TOP_ECO_PATCH    := $(TOP_FLOW_BUILD)/eco_patch.tcl
TOP_ECO_ORFS      = $(TOP_FINAL_ORFS)
TOP_ECO_LEFS     := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TOP_PHY_LEF) $(TOP_CORR_ABSTRACT)/xeng_corr.lef

.PHONY: eco-base eco-patch eco-route eco-final

eco-base: $(ECO_BASE)/release.stamp
$(ECO_BASE)/release.stamp: $(call content,eco-base,eco/release-1.0.sha256)
	git -C $(CURDIR) cat-file -e $(ECO_RELEASE)^{commit} || \
	    { echo "eco base: release commit $(ECO_RELEASE) is not in this clone's history"; exit 1; }
	rm -rf $(ECO_BASE)
	mkdir -p $(ECO_BASE)/tree $(ECO_BASE)/build
	git -C $(CURDIR) archive $(ECO_RELEASE) | tar -x -C $(ECO_BASE)/tree
	ln -s $(ECO_BASE)/build $(ECO_BASE)/tree/build
	$(MAKE) -C $(ECO_BASE)/tree corr-final corr-abstract THREADS=$(THREADS) > $(ECO_BASE)/build.log 2>&1
	$(MAKE) -C $(ECO_BASE)/tree top-final THREADS=$(THREADS) >> $(ECO_BASE)/build.log 2>&1
	cd $(ECO_BASE) && sha256sum -c $(CURDIR)/eco/release-1.0.sha256
	touch $@

# Patch of the new netlist against release 1.0's
eco-patch: $(TOP_ECO_PATCH)
$(TOP_ECO_PATCH): $(ECO_BASE)/release.stamp $(TOP_NETLIST) $(call content,eco-patch,eco/make_patch.py eco/station.changes)
	mkdir -p $(@D)
	$(PYTHON) eco/make_patch.py --old $(ECO_BASE_NETLIST) --new $(TOP_NETLIST) --changes eco/station.changes \
	    --lef $(TOP_ECO_LEFS) --output $@ --report $(TOP_FLOW_BUILD)/eco_patch.txt

# Patch, placement, clock, scan, incremental routing and the fix on the
# routed wires, one session. Setup margins in ps: the repair against
# placement parasitics aims further, since these read the long wires from
# the core's copy of STATION to the header bits short; the fix on the
# extracted wires allows for sign-off's own extraction.
ECO_SETUP_MARGIN ?= 100
ECO_FIX_MARGIN   ?= 15

eco-route: $(TOP_ECO_RESULTS)/5_route.odb
$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_ECO_PATCH) $(call content,eco-route,eco/eco.tcl eco/patch.tcl eco/place.tcl eco/repair.tcl eco/route.tcl eco/fix.tcl)
	rm -rf $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(ECO_BASE_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco \
	    ECO_START=$(ECO_START) ECO_PATCH=$(TOP_ECO_PATCH) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_FIX_MARGIN=$(ECO_FIX_MARGIN) \
	    ECO_STITCH_LOG=$(ECO_BASE)/build/top-flow/logs/asap7/xeng_top/base/3_3_place_gp.log > /dev/null
	grep "^eco patch\|^eco route\|DPL-\|violations" $(TOP_ECO_LOGS)/eco.log | tail -8

# Final database, DEF, netlist, parasitics and GDS of the variant
eco-final: $(TOP_ECO_RESULTS)/6_final.gds
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/5_route.odb $(call content,eco-merge,$(filter %.gds,$(TOP_CORR_FILES)))
	cd $(TOP_ECO_RESULTS) && rm -f 6_*
	$(TOP_ECO_ORFS) -o $(TOP_ECO_RESULTS)/5_route.odb -o $(TOP_ECO_RESULTS)/5_route.sdc $@

# The partition is not part of the ECO: its layout must be release 1.0's,
# bit for bit
.PHONY: eco-partition-check
eco-partition-check: $(CORR_RESULTS)/6_final.odb
	grep "corr-flow/" eco/release-1.0.sha256 | sha256sum -c
