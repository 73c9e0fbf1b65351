# Revision C: keep_ports, as patches on revision B's sources and a metal-only
# change on the spare base's routed slice

METAL_OUT := build/metal
METAL_SLICE_OUT := $(METAL_OUT)/slice
METAL_TOP_OUT := $(METAL_OUT)/top
METAL_PATCHES := $(wildcard eco/rev_c/rtl.patch eco/rev_c/tb.patch)
METAL_SLICE_RTL := $(patsubst rtl/%,$(METAL_OUT)/rtl/%,$(SLICE_RTL))

.PHONY: metal-sources clean-metal

metal-sources: $(METAL_OUT)/stamps/sources

# Revision B's patched copy with revision C's patches on top
$(METAL_OUT)/stamps/sources: $(ECO_OUT)/stamps/sources FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCHES) $(METAL_PATCHES),$(METAL_PATCHES))
	@if [ ! -f $(METAL_OUT)/sources.done ] || [ $@ -nt $(METAL_OUT)/sources.done ]; then \
		set -e; \
		rm -rf $(METAL_OUT)/rtl $(METAL_OUT)/tb $(METAL_OUT)/model $(METAL_OUT)/sources.done; \
		cp -r $(ECO_OUT)/rtl $(ECO_OUT)/tb $(ECO_OUT)/model $(METAL_OUT)/; \
		for patch in $(METAL_PATCHES); do \
			echo "applying $$patch"; \
			patch -p1 -d $(METAL_OUT) --batch --forward --dry-run --quiet < $$patch; \
			patch -p1 -d $(METAL_OUT) --batch --forward --no-backup-if-mismatch < $$patch; \
		done; \
		touch $(METAL_OUT)/sources.done; \
	fi

CLEAN_TARGETS += clean-metal
clean-metal:
	rm -rf $(METAL_OUT)
