# ==============================================================================
#  source.mk
#  Patched copy of the released sources
# ==============================================================================

# rtl/ and tb/ keep release 1.0 as released. The later releases' changes
# stand as patches, applied in this order to a copy under build/, which
# design.json names.
SOURCE       := build/src
PATCHES      := eco/single_shot_rtl.patch eco/single_shot_tb.patch \
                eco/release_1_2_rtl.patch eco/release_1_2_tb.patch
SOURCE_FILES := $(shell python3 -c 'import json; design = json.load(open("design.json")); \
                  print(" ".join(design["files"] + design["bench"]["files"]))')

.PHONY: source source-inputs

source: $(SOURCE)/patched.stamp

# ------------------------------------------------------------------------------
#  Patched copy
# ------------------------------------------------------------------------------

# The checksums of rtl/, tb/ and the patches are computed on every run and the
# file is rewritten only when they differ, so that the copy follows a change
# of content, a new patch or a removed file, and nothing else. Each run writes
# its sums to a file of its own first, since checks run side by side.
$(SOURCE)/inputs.sha256: source-inputs
	@mkdir -p $(SOURCE)
	@sums=$$(mktemp $@.XXXXXX); \
	find rtl tb -type f | sort | xargs sha256sum > $$sums; \
	for patch in $(PATCHES); do sha256sum $$patch; done >> $$sums; \
	if cmp -s $$sums $@; then rm $$sums; else mv $$sums $@; fi

source-inputs: ;

# The copy is patched in next/, and every hunk must apply exactly, with no
# fuzz; a failed patch removes the copy, so that none is used. The patched
# files then replace those of the copy whose content differs, and the others
# keep their dates, so that a change of the testbench patch alone does not
# make synthesis and layout run again. Checks side by side may all find the
# copy out of date, so the first takes a lock and the others find it renewed.
$(SOURCE)/patched.stamp: $(SOURCE)/inputs.sha256
	@exec 9> $(SOURCE)/copy.lock; \
	flock 9; \
	if [ $@ -nt $< ]; then exit 0; fi; \
	echo "source: rtl/ and tb/ into $(SOURCE)"; \
	rm -rf $(SOURCE)/next $@; \
	mkdir -p $(SOURCE)/next; \
	cp -r rtl tb $(SOURCE)/next/; \
	for patch in $(PATCHES); do \
	    echo "source: patch -p1 < $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(SOURCE)/next < $$patch \
	        || { echo "source: FAIL, $$patch does not apply cleanly"; rm -rf $(SOURCE)/rtl $(SOURCE)/tb $(SOURCE)/next; exit 1; }; \
	done; \
	for folder in rtl tb; do \
	    mkdir -p $(SOURCE)/$$folder; \
	    rsync -r --checksum --delete --itemize-changes $(SOURCE)/next/$$folder/ $(SOURCE)/$$folder/ > $(SOURCE)/copy.log \
	        || { echo "source: FAIL, $(SOURCE)/$$folder not renewed"; rm -rf $(SOURCE)/rtl $(SOURCE)/tb; exit 1; }; \
	    sed -n 's/^>f[^ ]* /source: renewed /p' $(SOURCE)/copy.log; \
	done; \
	rm -rf $(SOURCE)/next; \
	touch $@

$(SOURCE_FILES): $(SOURCE)/patched.stamp ;
