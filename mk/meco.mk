# RELEASE 1.2
# Table lock under write protect, made in metal alone on spare cells of release 1.2's base top.
# rtl/, model/ and tb/ stay as they are: release 1.1's patches, then eco/table_lock's, are applied
# to a copy of its own here, and release 1.1's copy is not touched.
MECO := vrf_meco
MECO_DIR := build/$(MECO)
MECO_SRC := $(MECO_DIR)/src
MECO_PATCHES := $(ECO_PATCHES) eco/table_lock/rtl.patch eco/table_lock/model.patch eco/table_lock/tb.patch

# PATCHED COPY
# An empty patch (no change to that part) is skipped.
$(MECO_SRC)/applied: $(MECO_PATCHES) $(ECO_ORIGINALS)
	rm -rf $(MECO_SRC)
	mkdir -p $(MECO_SRC)
	cp -r rtl model tb $(MECO_SRC)/
	for patch in $(MECO_PATCHES); do \
	  [ -s $$patch ] || continue; \
	  patch -d $(MECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

meco-src: $(MECO_SRC)/applied

.PHONY: meco-src
