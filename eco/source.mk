ECO_SOURCE ?= $(ROOT)/build/eco/source
ECO_PATCHES = $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_COPIED = rtl model tb tests design.json

# sign-off reads the paths of design.json from the project's root, so the copy gets a design.json
# that names its own sources and passes the bench its own case folder. The specification and the
# flow files are not patched and stay where they are.
define eco_design
import json, sys
design_file, prefix = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))
bench = design["bench"]
moved = lambda names: [prefix + "/" + name for name in names]
design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["model"] = prefix + "/" + design["model"]
for key in ("files", "inc", "data"):
    bench[key] = moved(bench[key])
bench["defines"] = {"NERINE_CASES": '"%s/tests/cases"' % prefix}
open(design_file, "w").write(json.dumps(design, indent=2) + "\n")
endef
export eco_design

.PHONY: eco-source

# the patched design, on a fresh copy of the released sources
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cd $(ROOT) && cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	find $(ECO_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	for file in $(ECO_PATCHES); do \
		echo "eco-source: $$(basename $$file)"; \
		patch -p1 -d $(ECO_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$file || exit 1; \
	done
	python3 -c "$$eco_design" $(ECO_SOURCE)/design.json $(patsubst $(ROOT)/%,%,$(ECO_SOURCE))
