# Antennas behind the partitions' pins

# The kit's antenna deck counts a driver or diode on a net even where only a
# higher metal joins it, so sign-off passes a long lower-metal top wire that
# lands on a partition's pin. The strict copy of the deck counts each
# layer's wire until a diode or driver joins the net, and gives no diode's
# relief. It is written from the kit's own deck at run time.
ANTENNA_GDS ?= $(B)/harz_tsp/final.gds
ANTENNA_TOP ?= harz_tsp
ANTENNA_OUT ?= $(CHECKS)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# A ratio up to 1.1 times its rule (220 against Ant.b's 200) may stand
ANTENNA_MARGIN ?= 1.1

# The deck reads a relative report path from the GDS's folder and exits with
# 0 where it cannot write the report, so its paths are made absolute and a
# missing report fails.

# One thread, under a memory cap, since the deck runs for about half an hour
# on the whole die beside other jobs
ANTENNA_MEMORY_KB ?= 16000000

# Read the report: every gate over the margin fails, as does any item of the
# kit's other antenna rules, and a report without its last category
define ANTENNA_READ
import re, sys
import xml.etree.ElementTree as ET

report, margin = sys.argv[1], float(sys.argv[2])
try:
    root = ET.parse(report).getroot()
    categories = {c.findtext("name"): c.findtext("description") or "" for c in root.find("categories").findall("category")}
except (OSError, ET.ParseError, AttributeError) as error:
    sys.exit(f"check-antenna-strict: FAIL, cannot read {report}: {error}")
for needed in ("Ant.b_TopMetal2", "Ant.d_TopVia2", "Ant.i"):
    if needed not in categories:
        sys.exit(f"check-antenna-strict: FAIL, {report} has no category {needed}, so the deck did not finish")

sums = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
        "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
worst = {}
others = []
try:
    for item in root.find("items").findall("item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [v.text or "" for v in item.find("values").findall("value")]
        shape = next((v for v in values if not v.startswith("[#")), "")
        family, _, layer = rule.partition("_")
        if family not in ("Ant.b", "Ant.d"):
            others.append(f"FAIL {rule} in {cell}: {shape}")
            continue
        tags = dict(re.match(r"\[#(\w+)\] \w+: (\S+)", v).groups() for v in values if v.startswith("[#"))
        limit = float(re.search(r"=\s*([0-9]+(\.[0-9]+)?)", categories[rule]).group(1))
        ratio = float(tags[sums[layer]])
        key = (family, cell, shape)
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, limit, rule)
except (AttributeError, KeyError, ValueError) as error:
    sys.exit(f"check-antenna-strict: FAIL, cannot read the items of {report}: {error!r}")

over = sorted(((r, l, rule, cell, shape) for (f, cell, shape), (r, l, rule) in worst.items() if r > margin * l), reverse=True)
near = [w for w in worst.values() if w[0] <= margin * w[1]]
for ratio, limit, rule, cell, shape in over:
    print(f"FAIL {rule} ratio {ratio:.1f} (rule {limit:g}) gate in {cell} {shape}")
for line in others:
    print(line)
for ratio, limit, rule in sorted(near, reverse=True):
    print(f"stands {rule} ratio {ratio:.1f} (rule {limit:g})")
print(f"check-antenna-strict: {len(over)} gates over {margin:g} times their rule, {len(near)} over the rule within it,"
      f" {len(others)} items of other rules")
sys.exit(1 if over or others else 0)
endef
export ANTENNA_READ

.PHONY: check-antenna-strict
check-antenna-strict:
	@echo "== check: antennas with the strict deck on $(ANTENNA_GDS)"
	@test -s $(ANTENNA_GDS) || { echo "check-antenna-strict: FAIL, no GDS at $(ANTENNA_GDS)"; exit 1; }
	@mkdir -p $(ANTENNA_OUT)
	@rm -f $(ANTENNA_OUT)/antenna.lyrdb
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	@test $$(grep -c "area(d) > 0.16 ? 0 :\|put('has_diode', 0)\|\"d\" => diode" $(ANTENNA_OUT)/strict.drc) -eq 3 || \
	  { echo "check-antenna-strict: FAIL, the kit's antenna deck no longer takes the strict edits"; exit 1; }
	@echo "antenna: deck $(ANTENNA_OUT)/strict.drc, one thread, started $$(date +%H:%M)"
	@start=$$(date +%s); \
	( ulimit -v $(ANTENNA_MEMORY_KB); klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb -rd threads=1 2>&1; echo "deck status $$?" ) \
	  | tee $(ANTENNA_OUT)/antenna.log | sed -nu 's/.* : \(Evaluating [a-z0-9]*_drw ratio\)$$/antenna: \1/p'; \
	status=$$(sed -n 's/^deck status //p' $(ANTENNA_OUT)/antenna.log); \
	peak=$$(grep -o "Memory Usage ([0-9]*K)" $(ANTENNA_OUT)/antenna.log | tr -dc '0-9\n' | sort -n | tail -1); \
	echo "antenna: deck ended with status $$status after $$(( ($$(date +%s) - start) / 60 )) minutes, peak $$(( $${peak:-0} / 1024 )) MB"; \
	if [ "$$status" != 0 ]; then tail -5 $(ANTENNA_OUT)/antenna.log; echo "check-antenna-strict: FAIL, the deck stopped"; exit 1; fi
	@python3 -c "$$ANTENNA_READ" $(ANTENNA_OUT)/antenna.lyrdb $(ANTENNA_MARGIN) > $(ANTENNA_OUT)/verdict.txt; status=$$?; \
	grep -v "^stands" $(ANTENNA_OUT)/verdict.txt | head -40; \
	grep -c "^stands" $(ANTENNA_OUT)/verdict.txt | sed 's/^/antenna: gates over the rule that stand: /'; \
	if [ $$status -ne 0 ]; then echo "check-antenna-strict: FAIL"; exit 1; fi; echo "check-antenna-strict: PASS"
