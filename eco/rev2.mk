# Revision 2: the patched copy of the frozen sources and its testbench runs

REV2_DIR := build/rev2
REV2_SRC := $(REV2_DIR)/src
REV2_TB := $(REV2_DIR)/tb

.PHONY: rev2-src rev2-bench rev2-always

# A key file holds a hash of the named inputs, file names and order included, and is
# rewritten only when that hash changes. $(1) files or folders, $(2) extra text.
define rev2_content_key
@mkdir -p $(dir $@)
@for input in $(1); do test -e $$input || { echo "missing input: $$input" >&2; exit 1; }; done
@new=$$(mktemp $@.XXXXXX); \
	{ printf '%s\n' $(2); find $(1) -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum; } > $$new.list \
		|| { rm -f $$new $$new.list; exit 1; }; \
	sha256sum < $$new.list > $$new; rm -f $$new.list; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

# Source copy
# rev2.patch comes first, then every other eco/rev2*.patch in name order. The copy also
# takes the specification named in design.json, so that every path of its design.json
# exists under the copy.
REV2_FOLDERS := rtl tb tests model sim
REV2_PATCHES = eco/rev2.patch $(sort $(filter-out eco/rev2.patch,$(wildcard eco/rev2*.patch)))
REV2_SPEC = $(shell python3 -c 'import json; print(json.load(open("design.json"))["spec"])')

$(REV2_DIR)/src.key: rev2-always
	$(call rev2_content_key,$(REV2_FOLDERS) design.json $(REV2_SPEC) $(REV2_PATCHES) eco/rev2.mk,$(REV2_PATCHES))

# The paths of the copy's design.json gain the copy's folder, so that it serves from the
# repository root. The flow's paths stay.
define rev2_design_json
import json, os, sys
prefix = sys.argv[2]
design = json.load(open(sys.argv[1]))
bench = design["bench"]
for table, keys in ((design, ("files", "inc")), (bench, ("files", "inc", "data"))):
    for key in keys:
        if key in table:
            table[key] = [prefix + path for path in table[key]]
for key in ("spec", "model"):
    design[key] = prefix + design[key]
# The bench reads its cases from tests/cases unless told otherwise, and
# sign-off runs it from the repository root
bench["plusargs"] = [arguments + " +cases=" + prefix + "tests/cases" for arguments in bench["plusargs"]]
paths = design["files"] + design.get("inc", []) + bench["files"] + bench.get("inc", []) + bench.get("data", [])
for path in paths + [design["spec"], design["model"]]:
    if not os.path.exists(path):
        sys.exit("missing in the copy: " + path)
json.dump(design, sys.stdout, indent=2)
print()
endef
export rev2_design_json

$(REV2_DIR)/design.json: $(REV2_DIR)/src.key
	rm -rf $@ $(REV2_SRC) $(REV2_SRC).new
	mkdir -p $(REV2_SRC).new/$(dir $(REV2_SPEC))
	cp -R $(REV2_FOLDERS) design.json $(REV2_SRC).new/
	cp $(REV2_SPEC) $(REV2_SRC).new/$(REV2_SPEC)
	@for patch_file in $(abspath $(REV2_PATCHES)); do \
		echo "applying $$patch_file"; \
		patch -p1 -f --fuzz=0 --no-backup-if-mismatch -r - -d $(REV2_SRC).new -i $$patch_file < /dev/null \
			|| { echo "FAILED: $$patch_file does not apply to the sources of this checkout" >&2; exit 1; }; \
	done
	mv $(REV2_SRC).new $(REV2_SRC)
	python3 -c "$$rev2_design_json" $(REV2_SRC)/design.json $(REV2_SRC)/ > $@.new
	mv $@.new $@

rev2-src: $(REV2_DIR)/design.json

# Testbench
# The build is tb/tb.mk's own, pointed at the copy's files, so that it takes the same
# simulator and options. It is redone when the content of its sources changes.
rev2_json = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(REV2_DIR)/design.json)
REV2_BENCH_FILES = $(call rev2_json,design["bench"]["files"])
REV2_DESIGN_FILES = $(call rev2_json,design["files"])
REV2_MODEL_FILES = $(shell ls $(REV2_SRC)/sim/cells/*.v $(REV2_SRC)/sim/models/*.v)

$(REV2_TB)/bench.key: $(REV2_DIR)/design.json rev2-always
	$(call rev2_content_key,$(REV2_BENCH_FILES) $(REV2_DESIGN_FILES) $(REV2_MODEL_FILES) tb/tb.mk tools/tools.mk)

$(REV2_TB)/obj/groundsel_tb: $(REV2_TB)/bench.key
	@rm -f $@
	@echo "building the revision 2 testbench in $(REV2_TB)"
	@$(MAKE) --no-print-directory -f tb/tb.mk $@ TB_BUILD=$(REV2_TB) TB_SOURCES="$(REV2_BENCH_FILES)" \
		TB_DUT_SOURCES="$(REV2_DESIGN_FILES) $(REV2_MODEL_FILES)"

# One run for each plusargs entry of the copy's design.json, from the repository root as in
# sign-off; each entry names the copy's cases. A run passes when it exits with 0 and its last
# line is BENCH PASS.
REV2_PERIOD_NS := 0.709

rev2-bench: $(REV2_TB)/obj/groundsel_tb
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		$(REV2_DIR)/design.json > $(REV2_TB)/runs.txt
	@failed=0; passed=0; \
	while IFS= read -r arguments; do \
		name=$$(echo "$$arguments" | sed -e 's/ +cases=.*//' -e 's/^+//' -e 's/ +/,/g'); \
		log=$(REV2_TB)/$$(echo "$$name" | tr '/' '_').log; \
		start=$$(date +%s.%N); \
		$(REV2_TB)/obj/groundsel_tb $$arguments +period_ns=$(REV2_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
		if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
			verdict=PASS; passed=$$((passed + 1)); \
		else \
			verdict=FAIL; failed=$$((failed + 1)); \
		fi; \
		printf '%-20s %s  %5.1f s\n' "$$name" $$verdict $$seconds; \
	done < $(REV2_TB)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]

rev2-always: ;
