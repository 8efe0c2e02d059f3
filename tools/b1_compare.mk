# ==============================================================================
# b1_compare.mk
# B0 netlist against the B1 synthesis, cone by cone
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs and outputs
# ------------------------------------------------------------------------------
# B1_COMPARE_OLD=build/fe/synth/linosa_sce.v compares A0's synthesis instead
B1_COMPARE_DIR  := build/b1/compare
B1_COMPARE_RUN  := $(B1_COMPARE_DIR)/run
B1_COMPARE_OLD  ?= $(ECO_NETLIST)
B1_COMPARE_NEW  := $(B1_SYNTH_NETLIST)
B1_COMPARE_LIST  = $(shell echo $(strip $(EQUIV_LIBS)) | sed 's/ /, /g')
B1_COMPARE_WALL ?= 900
B1_CONES         = python3 scripts/netlist_cones.py

# ------------------------------------------------------------------------------
# Report reading
# ------------------------------------------------------------------------------
# The sweep lists every point that differs and stops. A point that it
# leaves undecided fails the target, as does any other verdict.
define B1_COMPARE_POINTS
import json
import sys

report = json.load(open(sys.argv[1]))
reasons = [reason["code"] for reason in report.get("reasons", [])]
if report["exit_code"] == 0:
    objects = []
elif report["exit_code"] == 2 and reasons == ["points-left"]:
    objects = report["reasons"][0]["objects"]
    if len(objects) != report["reasons"][0]["objects_count"]:
        sys.exit("b1_patch_compare: the list of points is cut short")
else:
    sys.exit(f"b1_patch_compare: {report['verdict']} (exit {report['exit_code']}): {report['why']}")

undecided = [item for item in objects if not item.startswith("differs ")]
if undecided:
    sys.exit("b1_patch_compare: not decided: " + ", ".join(undecided))

points = [item.split(" ", 1)[1] for item in objects]
open(sys.argv[2], "w").writelines(f"{point}\n" for point in points)
open(sys.argv[3], "w").writelines(f"{name}\n" for name in sorted({point.rsplit(":", 1)[0] for point in points}))
print(f"b1_patch_compare: {len(points)} points differ")
endef
export B1_COMPARE_POINTS

# $(1) run folder, $(2) search, $(3) label
define b1_compare_eqcheck
	@sed -e "s|@LIBERTY@|$(B1_COMPARE_LIST)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@SEARCH@|$(2)|" \
	  -e "s|@BUDGET@|$(B1_COMPARE_WALL)|" \
	  tools/equiv_b1_compare.yaml > $(1)/job.yaml
	@cd "$$(realpath $(1))" && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	@echo "b1_patch_compare: $(3): $$(grep -ho "Verdict: [^(]*([^)]*)" $(1)/run.log)"
endef

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
# B0 runs in functional mode: scan_en held at 0, scan outputs off both
# designs. The registers new in B1 leave its netlist, their outputs taken
# as inputs of both. A sweep lists the points that differ, and a second
# run, with those points opened in both designs, must prove the rest equal.
$(B1_COMPARE_DIR)/inputs.sum: $(B1_COMPARE_OLD) b1_synth FORCE
	$(call write_sum,$(B1_COMPARE_OLD) $(B1_COMPARE_NEW) tools/b1_compare.mk tools/equiv_b1_compare.yaml tools/drop_output.py scripts/netlist_cones.py $(EQUIV_LIBS),$(shell eqcheck --version) $(B1_COMPARE_WALL))

$(B1_COMPARE_DIR)/cones.txt: $(B1_COMPARE_DIR)/inputs.sum
	@rm -rf $(B1_COMPARE_RUN) $@
	@mkdir -p $(B1_COMPARE_RUN)/sweep/in $(B1_COMPARE_RUN)/proof/in
	@echo "b1_patch_compare: eqcheck of $(B1_COMPARE_NEW) against $(B1_COMPARE_OLD), logs in $(B1_COMPARE_RUN)"
	@python3 tools/drop_output.py scan_out $(B1_COMPARE_OLD) $(B1_COMPARE_RUN)/old.v
	@python3 tools/drop_output.py scan_out $(B1_COMPARE_NEW) $(B1_COMPARE_RUN)/new.v

	@$(B1_CONES) new $(B1_COMPARE_RUN)/old.v $(B1_COMPARE_RUN)/new.v --liberty $(EQUIV_LIBS) \
	  -o $(B1_COMPARE_DIR)/new_registers.txt
	@$(B1_CONES) cut --old $(B1_COMPARE_RUN)/old.v --old-output $(B1_COMPARE_RUN)/sweep/in/old.v \
	  --new $(B1_COMPARE_RUN)/new.v --new-output $(B1_COMPARE_RUN)/sweep/in/new.v \
	  --new-registers $(B1_COMPARE_DIR)/new_registers.txt --liberty $(EQUIV_LIBS)
	$(call b1_compare_eqcheck,$(B1_COMPARE_RUN)/sweep,points,sweep)
	@python3 -c "$$B1_COMPARE_POINTS" $(B1_COMPARE_RUN)/sweep/report.json \
	  $(B1_COMPARE_DIR)/changed_points.txt $(B1_COMPARE_DIR)/changed.txt

	@$(B1_CONES) cut --old $(B1_COMPARE_RUN)/old.v --old-output $(B1_COMPARE_RUN)/proof/in/old.v \
	  --new $(B1_COMPARE_RUN)/new.v --new-output $(B1_COMPARE_RUN)/proof/in/new.v \
	  --new-registers $(B1_COMPARE_DIR)/new_registers.txt --open $(B1_COMPARE_DIR)/changed.txt --liberty $(EQUIV_LIBS)
	$(call b1_compare_eqcheck,$(B1_COMPARE_RUN)/proof,all,proof)
	@test "$$(cat $(B1_COMPARE_RUN)/proof/exit_code)" = 0 \
	  || { tail -20 $(B1_COMPARE_RUN)/proof/run.log; echo "b1_patch_compare: the rest is not proved equal"; exit 1; }

	@$(B1_CONES) count $(B1_COMPARE_OLD) $(B1_COMPARE_NEW) --changed $(B1_COMPARE_DIR)/changed.txt \
	  --new-registers $(B1_COMPARE_DIR)/new_registers.txt --liberty $(EQUIV_LIBS) -o $@
	@cat $@

.PHONY: b1_patch_compare
b1_patch_compare: $(B1_COMPARE_DIR)/cones.txt

CLEAN_DIRS += $(B1_COMPARE_DIR)
