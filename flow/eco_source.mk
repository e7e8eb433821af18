# ==============================================================================
#  eco_source.mk
#  Patched sources and synthesis of the release 1.1 ECO
# ==============================================================================

ECO_RESULTS      ?= build/kingbird_eco1
ECO_DESIGN_JSON  := designs/kingbird_eco1.json
ECO_SOURCE       := $(ECO_RESULTS)/src
ECO_PATCHES       = $(sort $(wildcard eco/*.patch))
ECO_SOURCE_FILES := $(shell python3 -c 'import json; design = json.load(open("$(ECO_DESIGN_JSON)")); \
                      print(" ".join(design["files"] + design["bench"]["files"]))')

.PHONY: eco-source eco-synth eco-inputs

eco-source: $(ECO_SOURCE)/patched.stamp

# ------------------------------------------------------------------------------
#  Patched copy
# ------------------------------------------------------------------------------

# The checksums of rtl/, tb/ and the patches are computed on every run and the
# file is rewritten only when they differ, so that the copy follows a change
# of content, a new patch or a removed file, and nothing else. Each run writes
# its sums to a file of its own first, since checks run side by side.
$(ECO_SOURCE)/inputs.sha256: eco-inputs
	@mkdir -p $(ECO_SOURCE)
	@sums=$$(mktemp $@.XXXXXX); \
	find rtl tb -type f | sort | xargs sha256sum > $$sums; \
	for patch in $(ECO_PATCHES); do sha256sum $$patch; done >> $$sums; \
	if cmp -s $$sums $@; then rm $$sums; else mv $$sums $@; fi

eco-inputs: ;

# The last copy goes first, so that a failed patch leaves none to be used.
# The new copy is patched in next/ and moved in place only when every hunk
# applied exactly, with no fuzz. Checks side by side may all find the copy
# out of date, so the first takes a lock and the others find it renewed.
$(ECO_SOURCE)/patched.stamp: $(ECO_SOURCE)/inputs.sha256
	@exec 9> $(ECO_SOURCE)/copy.lock; \
	flock 9; \
	if [ $@ -nt $< ]; then exit 0; fi; \
	echo "eco source: rtl/ and tb/ into $(ECO_SOURCE)"; \
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/next $@; \
	mkdir -p $(ECO_SOURCE)/next; \
	cp -r rtl tb $(ECO_SOURCE)/next/; \
	for patch in $(ECO_PATCHES); do \
	    echo "eco source: patch -p1 < $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE)/next < $$patch \
	        || { echo "eco source: FAIL, $$patch does not apply cleanly to rtl/ and tb/"; exit 1; }; \
	done; \
	mv $(ECO_SOURCE)/next/rtl $(ECO_SOURCE)/next/tb $(ECO_SOURCE)/; \
	rmdir $(ECO_SOURCE)/next; \
	touch $@

$(ECO_SOURCE_FILES): $(ECO_SOURCE)/patched.stamp ;

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

# The release 1.0 synthesis rule itself, on the patched design's files and
# into the ECO's folder.
eco-synth: eco-source
	$(MAKE) --no-print-directory synth RESULTS=$(ECO_RESULTS) DESIGN_JSON=$(ECO_DESIGN_JSON)
