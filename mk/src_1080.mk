# speed grade 1,080 MHz: B1's RTL, model and bench, with the grade's own timing changes to the hub
# applied after B1's patches, in a copy of its own
GRADE_SRC := $(BUILD)/bpu_1080/src
GRADE_SRC_STAMP := $(GRADE_SRC)/.patched
GRADE_PATCHES := $(B1_PATCHES) $(sort $(wildcard eco/1080/*.patch))
GRADE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bpu_1080.json"))["files"]))' 2> /dev/null)

# As for B1, only files whose content changed are replaced.
.PHONY: src-1080
src-1080: $(GRADE_SRC_STAMP)

$(GRADE_SRC_STAMP): $(wildcard rtl/*.sv model/*.sv tb/*.sv) $(GRADE_PATCHES)
	rm -rf $(GRADE_DIR)/src.new
	mkdir -p $(GRADE_DIR)/src.new $(GRADE_SRC)
	cp -r rtl model tb $(GRADE_DIR)/src.new/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_DIR)/src.new < $$patch || exit 1; done
	rsync -r --checksum --delete --exclude .patched $(GRADE_DIR)/src.new/ $(GRADE_SRC)/
	rm -rf $(GRADE_DIR)/src.new
	touch $@

$(GRADE_RTL): $(GRADE_SRC_STAMP)
	@test -f $@
