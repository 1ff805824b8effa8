# ============================================================================
# release_equivalence.mk : release 1.2 units against release 1.1's
# ============================================================================

RELEASE_EQUIV_DIR     := $(BUILD)/release_equiv
RELEASE_EQUIV_OLD     := $(RELEASE_EQUIV_DIR)/1.1
RELEASE_EQUIV_NEW     := $(RELEASE_EQUIV_DIR)/1.2
RELEASE_EQUIV_ROWS    := $(RELEASE_EQUIV_DIR)/results.tsv
RELEASE_EQUIV_POINTS  := $(RELEASE_EQUIV_DIR)/differences.tsv
RELEASE_EQUIV_COMMIT  := b0323d1
RELEASE_EQUIV_PATCHES := eco/field_control_flush.patch eco/field_control_assertion.patch
RELEASE_EQUIV_LIST    := tests/release_differences.txt
RELEASE_EQUIV_GOLDEN  := tests/cases/gate_enable_hold.v
RELEASE_EQUIV_FAULT   := tests/cases/gate_enable_missed.v
RELEASE_EQUIV_THREADS := $(shell test $(THREADS) -gt 4 && echo 4 || echo $(THREADS))

.PHONY: equivalence-release-units equivalence-release equivalence-release-fails

# ----------------------------------------------------------------------------
# Unit netlists of both releases
# ----------------------------------------------------------------------------

# Each job uses at most four threads, whatever THREADS is
equivalence-release-units equivalence-release equivalence-release-fails: override THREADS := $(RELEASE_EQUIV_THREADS)

# Units of the RTL in DIR/files.txt as DIR/unit/MODULE/net/net.v, with their
# table DIR/units.tsv; $(call release_units,DIR)
define release_units
mkdir -p $(1)/synth $(1)/top
$(call elaborate_hierarchy_files,$(1)/hierarchy.v,$$(cat $(1)/files.txt))
$(UNITS) modules $(1)/hierarchy.v $(DESIGN) > $(1)/modules.txt
$(call synthesize_units_files,$(1)/synth,$$(cat $(1)/modules.txt),$$(cat $(1)/files.txt))
$(call unit_reference_files,$(1)/top,$(DESIGN),,$$(cat $(1)/modules.txt),$$(cat $(1)/files.txt)) \
  || { tail -20 $(1)/top/ref.log; exit 1; }
$(UNITS) table $(1)/synth/units.v $(1)/top/ref/ref.v $(1)/top/ref/ref.v.boxes $(DESIGN) > $(1)/units.tsv
$(UNITS) split $(1)/synth/units.v $(1)/units.tsv $(1)/unit
endef

# Release 1.1 is release 1.0's RTL at the commit below with the two patches
# of the flush ECO applied; release 1.2 is rtl/ as it stands
equivalence-release-units:
	rm -rf $(RELEASE_EQUIV_DIR)
	mkdir -p $(RELEASE_EQUIV_OLD)/src $(RELEASE_EQUIV_NEW)
	git rev-parse --verify -q "$(RELEASE_EQUIV_COMMIT)^{commit}" > /dev/null \
	  || { echo "commit $(RELEASE_EQUIV_COMMIT) of release 1.1 is not in this repository's history"; exit 1; }
	git archive $(RELEASE_EQUIV_COMMIT) rtl eco signoff/design.json | tar -x -C $(RELEASE_EQUIV_OLD)/src
	for patch in $(RELEASE_EQUIV_PATCHES); do \
	  patch -s -p1 -d $(RELEASE_EQUIV_OLD)/src < $(RELEASE_EQUIV_OLD)/src/$$patch || exit 1; \
	done
	python3 scripts/design_files.py $(RELEASE_EQUIV_OLD)/src/signoff/design.json \
	  | tr ' ' '\n' | sed 's|^|$(RELEASE_EQUIV_OLD)/src/|' > $(RELEASE_EQUIV_OLD)/files.txt
	echo $(RTL_FILES) | tr ' ' '\n' > $(RELEASE_EQUIV_NEW)/files.txt
	$(call release_units,$(RELEASE_EQUIV_OLD))
	$(call release_units,$(RELEASE_EQUIV_NEW))

# ----------------------------------------------------------------------------
# One unit of release 1.1 against the same unit of release 1.2
# ----------------------------------------------------------------------------

# Port declarations of module TOP in NETLIST, sorted; $(call release_ports,NETLIST,TOP)
release_ports = awk -v top=$(2) '$$1 == "module" { name = $$2; sub(/\(.*/, "", name); inside = name == top } \
                  inside && ($$1 == "input" || $$1 == "output" || $$1 == "inout") { print } \
                  inside && $$1 == "endmodule" { exit }' $(1) | sort

# The candidate with test_enable tied low, as in functional operation. Only
# release 1.2 has the port, and a held input that the golden never reads
# would make the job refuse to run.
release_tie = awk -v top=$(3) ' \
                $$1 == "module" { name = $$2; sub(/\(.*/, "", name); inside = name == top; header = inside } \
                header { sub(/\(test_enable, /, "("); sub(/ test_enable,/, ""); sub(/, test_enable\)/, ")"); \
                         if (index($$0, ");")) header = 0 } \
                inside && $$0 == "  input test_enable;" { print "  wire test_enable;"; \
                                                          print "  assign test_enable = 1\047b0;"; next } \
                { print }' $(1) > $(2)

# Result of DIR as DIR/result.txt, and as DIR/points.txt the points that
# differ and the registers without partner, each with the side that holds
# it; $(call release_pair,DIR,NETLIST_1_1,TOP_1_1,NETLIST_1_2,TOP_1_2,CLOCKS)
release_pair = rm -rf $(1); mkdir -p $(1)/golden $(1)/candidate; touch $(1)/points.txt; \
  if cmp -s $(2) $(4); then echo "same text" > $(1)/result.txt; else \
    $(call release_ports,$(2),$(3)) > $(1)/golden/ports.txt; \
    $(call release_ports,$(4),$(5)) | grep -v "^  input test_enable;$$" > $(1)/candidate/ports.txt; \
    if ! test -s $(1)/golden/ports.txt; then \
      echo "no module $(3) with ports" > $(1)/result.txt; \
    elif ! cmp -s $(1)/golden/ports.txt $(1)/candidate/ports.txt; then \
      echo "ports differ" > $(1)/result.txt; \
      diff $(1)/golden/ports.txt $(1)/candidate/ports.txt | grep '^[<>]' > $(1)/ports.diff; \
    else \
      $(call register_names,$(2),$(1)/golden/named.v); \
      python3 scripts/flat_array_names.py $(1)/golden/named.v $(1)/golden/net.v > /dev/null; \
      rm $(1)/golden/named.v; \
      $(call release_tie,$(4),$(1)/candidate/named.v,$(5)); \
      $(call register_names,$(1)/candidate/named.v,$(1)/candidate/net.v); \
      rm $(1)/candidate/named.v; \
      $(call unit_gated_job,$(1),$(3),$(5),$(6),$(THREADS)); \
      $(call equiv_run,$(1)); status=$$?; \
      $(call equiv_report_points,$(1)) > $(1)/report_points.txt; named=$$?; \
      test $$status = 0 || sed 's/:[a-z_]*\t/\t/' $(1)/report_points.txt | sort -u > $(1)/points.txt; \
      if test $$status = 0; then echo proved; \
      elif test $$status = $(EQUIV_DIFFERS) && test $$named = 0 && test -s $(1)/points.txt; then echo differs; \
      elif test $$status = $(EQUIV_DIFFERS); then \
        echo "differs, $$(cut -f1 $(1)/report_points.txt | sort -u | wc -l) of $$($(call equiv_point_count,$(1))) points named"; \
      else echo "no answer, status $$status"; fi > $(1)/result.txt; \
    fi; \
  fi

# Rows UNIT, MODULE, POINT, SIDE, then listed or not and the reason, for
# the points of DIR and the patterns of RELEASE_EQUIV_LIST;
# $(call release_listed,DIR,UNIT,MODULE)
release_listed = awk -F'$(TAB)' -v unit=$(2) -v module=$(3) ' \
  FNR == NR { \
    split($$0, words, " "); \
    if (words[1] == "" || words[1] ~ /^\#/) next; \
    reason = $$0; sub(/^[ \t]*[^ \t]+[ \t]*/, "", reason); \
    pattern = "^"; \
    for (i = 1; i <= length(words[1]); i++) { \
      c = substr(words[1], i, 1); \
      if (c == "*") c = ".*"; else if (c == "?") c = "."; else if (index("\\^$$.[]|()+{}", c)) c = "\\" c; \
      pattern = pattern c; \
    } \
    patterns[++count] = pattern "$$"; reasons[count] = reason == "" ? "-" : reason; next; \
  } \
  { \
    found = 0; \
    for (i = 1; i <= count && !found; i++) if ((module "/" $$1) ~ patterns[i]) found = i; \
    printf "%s\t%s\t%s\t%s\t%s\t%s\n", unit, module, $$1, $$2, found ? "listed" : "not listed", found ? reasons[found] : "-"; \
  }' $(RELEASE_EQUIV_LIST) $(1)/points.txt

# ----------------------------------------------------------------------------
# Every unit of release 1.2 against release 1.1
# ----------------------------------------------------------------------------

# Table of RELEASE_EQUIV_ROWS, then the points of RELEASE_EQUIV_POINTS by
# register with the bit indices as [*]. Fails on a unit without an answer
# or a partner, and on a unit that differs in a point that the list lacks.
release_report = awk -F'$(TAB)' ' \
  function line(text,   count, c, out) { \
    count = split(text, field, "\t"); out = ""; \
    for (c = 1; c <= count; c++) out = out sprintf(c < count ? "%-" width[c] "s  " : "%s", field[c]); \
    print out; \
  } \
  function measure(text,   count, c) { \
    count = split(text, field, "\t"); \
    for (c = 1; c <= count; c++) if (length(field[c]) > width[c]) width[c] = length(field[c]); \
  } \
  FNR == NR { \
    name = $$3; gsub(/\[[0-9]+\]/, "[*]", name); \
    side = $$4 == "golden" ? "only in 1.1" : $$4 == "candidate" ? "only in 1.2" : "differs"; \
    key = $$1 "\t" name "\t" side "\t" ($$5 == "listed" ? $$6 : "not listed"); \
    if (!(key in bits)) keys[++groups] = key; \
    bits[key]++; points[$$1]++; \
    if ($$5 != "listed") unlisted[$$1]++; \
    next; \
  } \
  { \
    shown = "-"; \
    if (points[$$1]) shown = points[$$1] " bits" (unlisted[$$1] ? ", " unlisted[$$1] " not listed" : ", all listed"); \
    rows[++total] = $$1 "\t" $$2 "\t" shown "\t" $$3 "\t" $$5; \
    if ($$2 == "same text") same++; \
    else if ($$2 == "proved") proved++; \
    else if ($$2 == "differs" && !unlisted[$$1]) differ++; \
    else failed++; \
    seconds += $$3; \
  } \
  END { \
    rows[0] = "unit\tresult\tregisters that differ\tseconds\tinstances"; \
    for (r = 0; r <= total; r++) measure(rows[r]); \
    for (r = 0; r <= total; r++) line(rows[r]); \
    printf "release 1.2 against 1.1: %d units, %d same text, %d proved, %d differ in listed points only, %d failed, %.1f s\n", \
      total, same, proved, differ, failed, seconds; \
    if (groups) { \
      delete width; print ""; \
      heading = "unit\tpoint\tbits\tresult\treason"; measure(heading); \
      for (g = 1; g <= groups; g++) { split(keys[g], part, "\t"); \
        detail[g] = part[1] "\t" part[2] "\t" bits[keys[g]] "\t" part[3] "\t" part[4]; measure(detail[g]); } \
      line(heading); \
      for (g = 1; g <= groups; g++) line(detail[g]); \
    } \
    exit failed > 0; \
  }' $(RELEASE_EQUIV_POINTS) $(RELEASE_EQUIV_ROWS)

# Every line of the list holds a pattern and a reason
release_list_check = awk '$$1 !~ /^\#/ && NF == 1 { print FILENAME ": pattern " $$1 " has no reason"; bad = 1 } \
                       END { exit bad }' $(RELEASE_EQUIV_LIST)

# Units pair by RTL module and parameters. A unit of the same text needs
# no job; the others are proved register by register with clock gates
# read as enables.
equivalence-release: equivalence-release-units
	$(release_list_check)
	rm -rf $(RELEASE_EQUIV_DIR)/pair
	rm -f $(RELEASE_EQUIV_ROWS) $(RELEASE_EQUIV_POINTS)
	touch $(RELEASE_EQUIV_POINTS)

	tail -n +2 $(RELEASE_EQUIV_NEW)/units.tsv > $(RELEASE_EQUIV_DIR)/rows.tsv
	while IFS='$(TAB)' read -r module box rtl_module parameters clocks instances; do \
	  old=$$(awk -F'$(TAB)' -v rtl="$$rtl_module" -v values="$$parameters" \
	           'NR > 1 && $$3 == rtl && $$4 == values { print $$1 }' $(RELEASE_EQUIV_OLD)/units.tsv); \
	  dir=$(RELEASE_EQUIV_DIR)/pair/$$module; \
	  begin=$$(date +%s.%N); \
	  if test -z "$$old"; then \
	    mkdir -p $$dir; echo "no unit in release 1.1" > $$dir/result.txt; touch $$dir/points.txt; \
	  else \
	    $(call release_pair,$$dir,$(RELEASE_EQUIV_OLD)/unit/$$old/net/net.v,$$old,$(RELEASE_EQUIV_NEW)/unit/$$module/net/net.v,$$module,$$clocks); \
	  fi; \
	  $(call release_listed,$$dir,$$module,$$rtl_module) >> $(RELEASE_EQUIV_POINTS); \
	  printf '%s\t%s\t%s\t%s\t%s\n' "$$module" "$$(cat $$dir/result.txt)" \
	    "$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$begin }")" "$$rtl_module" "$$instances" >> $(RELEASE_EQUIV_ROWS); \
	done < $(RELEASE_EQUIV_DIR)/rows.tsv

	tail -n +2 $(RELEASE_EQUIV_OLD)/units.tsv > $(RELEASE_EQUIV_DIR)/old_rows.tsv
	while IFS='$(TAB)' read -r module box rtl_module parameters clocks instances; do \
	  awk -F'$(TAB)' -v rtl="$$rtl_module" -v values="$$parameters" \
	    'NR > 1 && $$3 == rtl && $$4 == values { found = 1 } END { exit !found }' $(RELEASE_EQUIV_NEW)/units.tsv \
	    || printf '%s\t%s\t%s\t%s\t%s\n' "$$module" "no unit in release 1.2" 0.0 "$$rtl_module" "$$instances" >> $(RELEASE_EQUIV_ROWS); \
	done < $(RELEASE_EQUIV_DIR)/old_rows.tsv

	$(release_report) > $(RELEASE_EQUIV_DIR)/report.txt; \
	  status=$$?; cat $(RELEASE_EQUIV_DIR)/report.txt; exit $$status

# ----------------------------------------------------------------------------
# The proof must reject a gate whose enable misses a load
# ----------------------------------------------------------------------------

# A hand-written unit in the forms of both releases, flag_q's clear being
# left out of its gate's enable. The job must end in a difference at
# flag_q alone, which the list does not hold; data_q, gated correctly,
# must pass.
equivalence-release-fails:
	$(release_list_check)
	rm -rf $(RELEASE_EQUIV_DIR)/fails
	mkdir -p $(RELEASE_EQUIV_DIR)/fails
	dir=$(RELEASE_EQUIV_DIR)/fails/gate_enable; \
	  $(call release_pair,$$dir,$(RELEASE_EQUIV_GOLDEN),gate_enable,$(RELEASE_EQUIV_FAULT),gate_enable,clk); \
	  $(call release_listed,$$dir,gate_enable,gate_enable) > $$dir/listed.tsv || exit 1; \
	  echo "result: $$(cat $$dir/result.txt)"; cat $$dir/listed.tsv; \
	  test "$$(cat $$dir/result.txt)" = differs \
	    || { echo "the release proof gave \"$$(cat $$dir/result.txt)\" on a gate that misses a load"; exit 1; }; \
	  test "$$(cut -f3,4,5 $$dir/listed.tsv)" = "flag_q$(TAB)both$(TAB)not listed" \
	    || { echo "the difference must name flag_q alone, as not listed"; exit 1; }
	echo "the release proof rejects tests/cases/gate_enable_missed.v at flag_q"
