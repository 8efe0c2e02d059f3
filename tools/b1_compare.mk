# ==============================================================================
# b1_compare.mk
# A netlist against a revision's synthesis, cone by cone
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
PATCH_COMPARE_LIST  = $(shell echo $(strip $(EQUIV_LIBS)) | sed 's/ /, /g')
PATCH_COMPARE_WALL ?= 900
PATCH_CONES         = python3 scripts/netlist_cones.py

# ------------------------------------------------------------------------------
# Report reading
# ------------------------------------------------------------------------------
# The sweep lists every point that differs and stops. A point that it
# leaves undecided fails the target, as does any other verdict.
define PATCH_COMPARE_POINTS
import json
import sys

report = json.load(open(sys.argv[1]))
reasons = [reason["code"] for reason in report.get("reasons", [])]
if report["exit_code"] == 0:
    objects = []
elif report["exit_code"] == 2 and reasons == ["points-left"]:
    objects = report["reasons"][0]["objects"]
    if len(objects) != report["reasons"][0]["objects_count"]:
        sys.exit("patch_compare: the list of points is cut short")
else:
    sys.exit(f"patch_compare: {report['verdict']} (exit {report['exit_code']}): {report['why']}")

undecided = [item for item in objects if not item.startswith("differs ")]
if undecided:
    sys.exit("patch_compare: not decided: " + ", ".join(undecided))

points = [item.split(" ", 1)[1] for item in objects]
open(sys.argv[2], "w").writelines(f"{point}\n" for point in points)
open(sys.argv[3], "w").writelines(f"{name}\n" for name in sorted({point.rsplit(":", 1)[0] for point in points}))
print(f"patch_compare: {len(points)} points differ")
endef
export PATCH_COMPARE_POINTS

# $(1) run folder, $(2) search, $(3) label
define patch_compare_eqcheck
	@sed -e "s|@LIBERTY@|$(PATCH_COMPARE_LIST)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@SEARCH@|$(2)|" \
	  -e "s|@BUDGET@|$(PATCH_COMPARE_WALL)|" \
	  tools/equiv_b1_compare.yaml > $(1)/job.yaml
	@cd "$$(realpath $(1))" && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	@echo "patch_compare: $(3): $$(grep -ho "Verdict: [^(]*([^)]*)" $(1)/run.log)"
endef

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
# The older netlist runs in functional mode: scan_en held at 0, scan outputs
# off both designs. Registers new in the revision leave its netlist, their
# outputs taken as inputs of both. A sweep lists the points that differ, and a
# second run, with those points opened in both designs, must prove the rest
# equal. $(1) name, $(2) folder, $(3) older netlist, $(4) revision's
# synthesis, $(5) its synthesis target.
define patch_compare
$(2)/inputs.sum: $(3) $(5) FORCE
	$$(call write_sum,$(3) $(4) tools/b1_compare.mk tools/equiv_b1_compare.yaml tools/drop_output.py scripts/netlist_cones.py $$(EQUIV_LIBS),$$(shell eqcheck --version) $$(PATCH_COMPARE_WALL))

$(2)/cones.txt: $(2)/inputs.sum
	@rm -rf $(2)/run $$@
	@mkdir -p $(2)/run/sweep/in $(2)/run/proof/in
	@echo "patch_compare: eqcheck of $(4) against $(3), logs in $(2)/run"
	@python3 tools/drop_output.py scan_out $(3) $(2)/run/old.v
	@python3 tools/drop_output.py scan_out $(4) $(2)/run/new.v

	@$$(PATCH_CONES) new $(2)/run/old.v $(2)/run/new.v --liberty $$(EQUIV_LIBS) \
	  -o $(2)/new_registers.txt
	@$$(PATCH_CONES) cut --old $(2)/run/old.v --old-output $(2)/run/sweep/in/old.v \
	  --new $(2)/run/new.v --new-output $(2)/run/sweep/in/new.v \
	  --new-registers $(2)/new_registers.txt --liberty $$(EQUIV_LIBS)
	$$(call patch_compare_eqcheck,$(2)/run/sweep,points,sweep)
	@python3 -c "$$$$PATCH_COMPARE_POINTS" $(2)/run/sweep/report.json \
	  $(2)/changed_points.txt $(2)/changed.txt

	@$$(PATCH_CONES) cut --old $(2)/run/old.v --old-output $(2)/run/proof/in/old.v \
	  --new $(2)/run/new.v --new-output $(2)/run/proof/in/new.v \
	  --new-registers $(2)/new_registers.txt --open $(2)/changed.txt --liberty $$(EQUIV_LIBS)
	$$(call patch_compare_eqcheck,$(2)/run/proof,all,proof)
	@test "$$$$(cat $(2)/run/proof/exit_code)" = 0 \
	  || { tail -20 $(2)/run/proof/run.log; echo "patch_compare: the rest is not proved equal"; exit 1; }

	@$$(PATCH_CONES) count $(3) $(4) --changed $(2)/changed.txt \
	  --new-registers $(2)/new_registers.txt --liberty $$(EQUIV_LIBS) -o $$@
	@cat $$@

.PHONY: $(1)_patch_compare
$(1)_patch_compare: $(2)/cones.txt

CLEAN_DIRS += $(2)
endef

# B1 against B0's netlist; B1_COMPARE_OLD=build/fe/synth/linosa_sce.v takes
# A0's synthesis instead
B1_COMPARE_OLD ?= $(ECO_NETLIST)
$(eval $(call patch_compare,b1,build/b1/compare,$(B1_COMPARE_OLD),$(B1_SYNTH_NETLIST),b1_synth))
