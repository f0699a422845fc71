# ----------------------------------------------------------------------------
# patches.mk : bench runs on a patched copy of the project
# ----------------------------------------------------------------------------

PATCHED_BUILD   := build/patched
PATCHED_TREE    := $(PATCHED_BUILD)/tree
PATCHED_PATCHES := patches/bench.patch

.PHONY: patched-tree patched-bench patched-force

# ================================================================ content hash
# The tree is the tracked files with the patches applied, so its hash covers
# every tracked file and every patch.
PATCHED_HASH  := $(shell (git ls-files -z | xargs -0 cat; cat $(PATCHED_PATCHES)) | sha256sum | cut -c1-16)
PATCHED_STAMP := $(PATCHED_BUILD)/0_tree.$(PATCHED_HASH).stamp

patched_missing = $(if $(wildcard $(PATCHED_TREE)/$(1)),,patched-force)

patched-tree: $(PATCHED_STAMP)

# ================================================================ patched tree
$(PATCHED_STAMP): $(call patched_missing,design.json)
	rm -rf $(PATCHED_TREE) $(PATCHED_BUILD)/0_tree.*.stamp
	mkdir -p $(PATCHED_TREE)
	git ls-files -z | xargs -0 cp --parents -t $(PATCHED_TREE)
	for patch in $(PATCHED_PATCHES); do patch -s -p1 -d $(PATCHED_TREE) < $$patch || exit 1; done
	touch $@

# ================================================================ bench
patched-bench: $(PATCHED_STAMP)
	cd $(PATCHED_TREE) && $(PYTHON) -m model.selftest
	cd $(PATCHED_TREE) && signoff run $(CONFIG) --only design,bench --out ../signoff/bench -j $(CORES)
