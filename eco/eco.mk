# final revision sources, the frozen rtl/ and design.json with eco/final.patch
# applied in a copy. the patched design.json names its files from the
# repository root, so that signoff and the flow take it with
# -D design_json=$(FINAL_SOURCE)/design.json or DESIGN_JSON=... as they are.
FINAL_SOURCE = $(BUILD)/final
FINAL_DIGEST = $(FINAL_SOURCE)/inputs.sha256

define FINAL_DESIGN_PATHS
import json, sys
path, prefix = sys.argv[1:]
design = json.load(open(path))
design["files"] = [prefix + "/" + name for name in design["files"]]
open(path, "w").write(json.dumps(design, indent=1))
endef
export FINAL_DESIGN_PATHS

.PHONY: final-source final-bench

# the copy is made again only when the digest of the patch, the base files
# and the target folder differs from the one recorded after the last copy
final-source:
	@mkdir -p $(FINAL_SOURCE)
	@{ sha256sum eco/final.patch design.json && find rtl -type f | LC_ALL=C sort | xargs sha256sum && \
		echo "$(FINAL_SOURCE)"; } > $(FINAL_DIGEST).new
	@if [ -e $(FINAL_SOURCE)/design.json ] && cmp -s $(FINAL_DIGEST).new $(FINAL_DIGEST); then \
		rm $(FINAL_DIGEST).new; \
		echo "final-source: inputs unchanged, keeping $(FINAL_SOURCE)"; \
	else \
		rm -rf $(FINAL_DIGEST) $(FINAL_SOURCE)/rtl $(FINAL_SOURCE)/design.json && \
		cp -r rtl design.json $(FINAL_SOURCE)/ && \
		patch -s -p1 -N --fuzz=0 --no-backup-if-mismatch -r - -d $(FINAL_SOURCE) < eco/final.patch && \
		$(PYTHON) -c "$$FINAL_DESIGN_PATHS" $(FINAL_SOURCE)/design.json $(FINAL_SOURCE) && \
		mv $(FINAL_DIGEST).new $(FINAL_DIGEST) && \
		echo "final-source: $(FINAL_SOURCE) written from eco/final.patch" || \
		{ rm -rf $(FINAL_DIGEST).new $(FINAL_SOURCE)/rtl $(FINAL_SOURCE)/design.json; echo "final-source: $(FINAL_SOURCE) could not be written"; exit 1; }; \
	fi

# testbench and cases on the final revision
final-bench: final-source cases
	signoff run $(CONFIG) --only lock,design,bench -D design_json=$(FINAL_SOURCE)/design.json -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/final-bench
