# Patched copy of release 1.2

ECO_COPY = build/eco1
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO_SOURCES = $(shell find rtl tb -type f | sort)

# Copy the RTL and bench, then apply the patches in order
$(ECO_COPY)/src/applied: $(ECO_PATCHES) $(ECO_SOURCES)
	@echo "eco: patching a copy of rtl/ and tb/"
	@rm -rf $(ECO_COPY)/src && mkdir -p $(ECO_COPY)/src
	@cp -r rtl tb $(ECO_COPY)/src/
	@chmod -R u+w $(ECO_COPY)/src
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_COPY)/src < $$patch || exit 1; \
	done
	@touch $@

$(ECO_COPY)/design.json: eco/design.py design.json $(ECO_COPY)/src/applied
	python3 eco/design.py design.json $(ECO_COPY)/src > $@.part
	@mv $@.part $@

ECO_TOP_RTL = $(addprefix $(ECO_COPY)/src/,$(TOP_RTL))

.PHONY: eco-copy
eco-copy: $(ECO_COPY)/design.json

# Patched copy of release 1.4: the 1.2 patches, then the revision ID
ID_COPY = build/eco3
ID_PATCHES = $(ECO_PATCHES) eco/id/rtl.patch eco/id/tb.patch

$(ID_COPY)/src/applied: $(ID_PATCHES) $(ECO_SOURCES)
	@echo "eco: patching a copy of rtl/ and tb/ for the revision ID"
	@rm -rf $(ID_COPY)/src && mkdir -p $(ID_COPY)/src
	@cp -r rtl tb $(ID_COPY)/src/
	@chmod -R u+w $(ID_COPY)/src
	@for patch in $(ID_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ID_COPY)/src < $$patch || exit 1; \
	done
	@touch $@

$(ID_COPY)/design.json: eco/design.py design.json $(ID_COPY)/src/applied
	python3 eco/design.py design.json $(ID_COPY)/src > $@.part
	@mv $@.part $@

.PHONY: id-copy
id-copy: $(ID_COPY)/design.json
