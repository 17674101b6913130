# ---------------------------------------------------------------------------
# release.mk: earlier releases built again from their own commits
# ---------------------------------------------------------------------------

# Release 1.1
# The tree is a clone of this repository at the release commit, which the
# checksum file names. A plain archive of the commit would not build,
# because its own eco-base extracts release 1.0 from the clone's history.
RELEASE_11_COMMIT := $(shell sed -n 's/^\# release commit //p' release/release-1.1.sha256)
RELEASE_11        := $(CURDIR)/build/release-1.1
RELEASE_11_LOG    := $(RELEASE_11)/build.log

.PHONY: release-1.1

# The partition and release 1.0 are built side by side. The ECO top runs in
# a second call, because the top's synthesis reads the partition's abstract
# only where it exists when make starts.
release-1.1: $(RELEASE_11)/release.stamp
$(RELEASE_11)/release.stamp: $(call content,release-1.1,release/release-1.1.sha256)
	git -C $(CURDIR) cat-file -e $(RELEASE_11_COMMIT)^{commit} || \
	    { echo "release 1.1: commit $(RELEASE_11_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(RELEASE_11)
	mkdir -p $(RELEASE_11)/build
	git clone --quiet --no-checkout $(CURDIR) $(RELEASE_11)/tree
	git -C $(RELEASE_11)/tree checkout --quiet --detach $(RELEASE_11_COMMIT)
	ln -s $(RELEASE_11)/build $(RELEASE_11)/tree/build
	$(MAKE) -C $(RELEASE_11)/tree -j2 corr-final corr-abstract eco-base THREADS=$(THREADS) > $(RELEASE_11_LOG) 2>&1 || \
	    { tail -20 $(RELEASE_11_LOG); exit 1; }
	$(MAKE) -C $(RELEASE_11)/tree eco-final THREADS=$(THREADS) >> $(RELEASE_11_LOG) 2>&1 || \
	    { tail -20 $(RELEASE_11_LOG); exit 1; }
	cd $(RELEASE_11) && sha256sum -c $(CURDIR)/release/release-1.1.sha256
	touch $@

# Release 1.2
# Built from its own commit like release 1.1: the partition first, then the
# top, whose synthesis reads the partition's abstract. Release 1.2's own
# release-1.1 target keeps releases 1.1 and 1.0 buildable from that tree.
RELEASE_12_COMMIT := $(shell sed -n 's/^\# release commit //p' release/release-1.2.sha256)
RELEASE_12        := $(CURDIR)/build/release-1.2
RELEASE_12_LOG    := $(RELEASE_12)/build.log

.PHONY: release-1.2

release-1.2: $(RELEASE_12)/release.stamp
$(RELEASE_12)/release.stamp: $(call content,release-1.2,release/release-1.2.sha256)
	git -C $(CURDIR) cat-file -e $(RELEASE_12_COMMIT)^{commit} || \
	    { echo "release 1.2: commit $(RELEASE_12_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(RELEASE_12)
	mkdir -p $(RELEASE_12)/build
	git clone --quiet --no-checkout $(CURDIR) $(RELEASE_12)/tree
	git -C $(RELEASE_12)/tree checkout --quiet --detach $(RELEASE_12_COMMIT)
	ln -s $(RELEASE_12)/build $(RELEASE_12)/tree/build
	$(MAKE) -C $(RELEASE_12)/tree corr-final corr-abstract THREADS=$(THREADS) > $(RELEASE_12_LOG) 2>&1 || \
	    { tail -20 $(RELEASE_12_LOG); exit 1; }
	$(MAKE) -C $(RELEASE_12)/tree top-final THREADS=$(THREADS) >> $(RELEASE_12_LOG) 2>&1 || \
	    { tail -20 $(RELEASE_12_LOG); exit 1; }
	cd $(RELEASE_12) && sha256sum -c $(CURDIR)/release/release-1.2.sha256
	touch $@

# Release 1.3
# Built from its own commit like release 1.2; its top's final layout is
# that of the routed ECO stage. Release 1.3's own release-1.2 target keeps
# release 1.2 buildable from that tree, and release 1.2's release 1.1.
RELEASE_13_COMMIT := $(shell sed -n 's/^\# release commit //p' release/release-1.3.sha256)
RELEASE_13        := $(CURDIR)/build/release-1.3
RELEASE_13_LOG    := $(RELEASE_13)/build.log

.PHONY: release-1.3

release-1.3: $(RELEASE_13)/release.stamp
$(RELEASE_13)/release.stamp: $(call content,release-1.3,release/release-1.3.sha256)
	git -C $(CURDIR) cat-file -e $(RELEASE_13_COMMIT)^{commit} || \
	    { echo "release 1.3: commit $(RELEASE_13_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(RELEASE_13)
	mkdir -p $(RELEASE_13)/build
	git clone --quiet --no-checkout $(CURDIR) $(RELEASE_13)/tree
	git -C $(RELEASE_13)/tree checkout --quiet --detach $(RELEASE_13_COMMIT)
	ln -s $(RELEASE_13)/build $(RELEASE_13)/tree/build
	$(MAKE) -C $(RELEASE_13)/tree corr-final corr-abstract THREADS=$(THREADS) > $(RELEASE_13_LOG) 2>&1 || \
	    { tail -20 $(RELEASE_13_LOG); exit 1; }
	$(MAKE) -C $(RELEASE_13)/tree top-final THREADS=$(THREADS) >> $(RELEASE_13_LOG) 2>&1 || \
	    { tail -20 $(RELEASE_13_LOG); exit 1; }
	cd $(RELEASE_13) && sha256sum -c $(CURDIR)/release/release-1.3.sha256
	touch $@

# Release 1.4
# Built from its own commit like release 1.3: the partition with its spare
# stage and both partition views first, then the top through its spare
# stage and routed ECO. Release 1.4's own release-1.3 target keeps release
# 1.3 buildable from that tree.
RELEASE_14_COMMIT := $(shell sed -n 's/^\# release commit //p' release/release-1.4.sha256 2>/dev/null)
RELEASE_14        := $(CURDIR)/build/release-1.4
RELEASE_14_LOG    := $(RELEASE_14)/build.log

.PHONY: release-1.4

release-1.4: $(RELEASE_14)/release.stamp
$(RELEASE_14)/release.stamp: $(call content,release-1.4,release/release-1.4.sha256)
	git -C $(CURDIR) cat-file -e $(RELEASE_14_COMMIT)^{commit} || \
	    { echo "release 1.4: commit $(RELEASE_14_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(RELEASE_14)
	mkdir -p $(RELEASE_14)/build
	git clone --quiet --no-checkout $(CURDIR) $(RELEASE_14)/tree
	git -C $(RELEASE_14)/tree checkout --quiet --detach $(RELEASE_14_COMMIT)
	ln -s $(RELEASE_14)/build $(RELEASE_14)/tree/build
	$(MAKE) -C $(RELEASE_14)/tree corr-final corr-abstract corr-final-abstract THREADS=$(THREADS) > $(RELEASE_14_LOG) 2>&1 || \
	    { tail -20 $(RELEASE_14_LOG); exit 1; }
	$(MAKE) -C $(RELEASE_14)/tree top-final THREADS=$(THREADS) >> $(RELEASE_14_LOG) 2>&1 || \
	    { tail -20 $(RELEASE_14_LOG); exit 1; }
	cd $(RELEASE_14) && sha256sum -c $(CURDIR)/release/release-1.4.sha256
	touch $@

# Checksum lines of a release's build, for its checksum file (generator):
# run in the release run's clone, after make signoff, and put the release's
# header lines above them
RELEASE_SUM_FILES := build/top-synth/xeng_top.v \
                     $(foreach file,odb def v,build/top-flow/results/asap7/xeng_top/eco/6_final.$(file)) \
                     $(foreach file,odb def v,build/corr-flow/results/asap7/xeng_corr/spare/6_final.$(file))

.PHONY: release-sums
release-sums:
	@cd $(CURDIR) && sha256sum $(RELEASE_SUM_FILES)
