# MISS RATE
# The bench's case miss_rate measures the miss rate that the channels sustain on a host of fixed read latency, and
# the beat rate of the AXI R path, on copies of release 1.6's sources at the built depth and at 48. It runs
# outside all and CI.
.PHONY: miss-rate

RATE_DIR := build/depth/rate
RATE_PATCH := depth/miss_rate.patch
RATE_SOURCE_37 := $(DEPTH_SRC)
RATE_SOURCE_48 := $(DEPTH48_SRC)
RATE_SEEDS := 1 2 3
RATE_THREADS := 4
RATE_JOBS := 2

# depth:kind:channels:host latency in fab cycles (unused by the drain)
RATE_VARIANTS := 37:sustained:4:400 48:sustained:1:400 48:sustained:2:400 48:sustained:4:400 48:sustained:4:800 \
	48:drain:4:0 48:drain:1:0

rate_field = $(word $(2),$(subst :, ,$(1)))
rate_sustained = $(filter sustained,$(call rate_field,$(1),2))
rate_name = d$(call rate_field,$(1),1)-$(call rate_field,$(1),2)-c$(call rate_field,$(1),3)$(if \
	$(call rate_sustained,$(1)),-l$(call rate_field,$(1),4))
rate_args = +channels=$(call rate_field,$(1),3) $(if $(call rate_sustained,$(1)),+host_latency=$(call \
	rate_field,$(1),4),+drain)
RATE_RUNS := $(foreach variant,$(RATE_VARIANTS),$(foreach seed,$(RATE_SEEDS),$(call rate_name,$(variant))-s$(seed)))

# COPIES
# A copy holds the rtl and tb folders of its source with the patch applied. Its stamp is the hash of the source's
# files and the patch, so the copy is made again only when their content changes. A missing source is built;
# one that exists is taken as it stands.
define rate_copy
$(RATE_DIR)/copy$(1).sha: FORCE | $(if $(wildcard $(RATE_SOURCE_$(1))/applied),,$(RATE_SOURCE_$(1))/applied)
	@$$(call content_stamp,$$@,$(RATE_SOURCE_$(1))/rtl/* $(RATE_SOURCE_$(1))/tb/*.sv $(RATE_PATCH),)

build/depth/rate$(1)/applied: $(RATE_DIR)/copy$(1).sha
	rm -rf build/depth/rate$(1)
	mkdir -p build/depth/rate$(1)
	cp -r $(RATE_SOURCE_$(1))/rtl $(RATE_SOURCE_$(1))/tb build/depth/rate$(1)/
	patch -p1 -s -d build/depth/rate$(1) < $(RATE_PATCH)
	grep -q 'MISS_DEPTH = $(1);' build/depth/rate$(1)/rtl/clu_config.sv
	printf '%s\n' $$(call depth_bench_list,build/depth/rate$(1)) > build/depth/rate$(1)/bench.f
	cp $$< $$@
endef

$(eval $(call rate_copy,37))
$(eval $(call rate_copy,48))

# RUNS
# A run is redone only when its copy, the cell models or its arguments change. It passes when the simulator exits
# 0 and the bench ends in BENCH PASS, and its log stays when it fails.
# $(call rate_run,NAME,DEPTH,SEED,PLUSARGS)
define rate_run
$(RATE_DIR)/$(1).sha: FORCE | build/depth/rate$(2)/applied
	@$$(call content_stamp,$$@,build/depth/rate$(2)/applied $(wildcard tb/models/*.v),$(3) $(4) $(RATE_THREADS))

$(RATE_DIR)/$(1).pass: $(RATE_DIR)/$(1).sha
	@rm -f $$@
	$$(call simulate,build/depth/rate$(2)/bench.f,clu_tb,$(3),+test=miss_rate +seed=$(3) +period_ns=0.8 $(4)) \
	  > $(RATE_DIR)/$(1).log 2>&1 || { tail -20 $(RATE_DIR)/$(1).log; exit 1; }
	grep -qx 'BENCH PASS' $(RATE_DIR)/$(1).log && ! grep -q 'BENCH FAIL' $(RATE_DIR)/$(1).log \
	  || { grep -m 5 'FAIL\|ERROR' $(RATE_DIR)/$(1).log; exit 1; }
	@touch $$@
endef

$(foreach variant,$(RATE_VARIANTS),$(foreach seed,$(RATE_SEEDS),$(eval $(call rate_run,$(call \
	rate_name,$(variant))-s$(seed),$(call rate_field,$(variant),1),$(seed),$(call rate_args,$(variant))))))

# The simulator's thread count is pinned, so that a run repeats exactly.
$(RATE_DIR)/%.pass: override NUM_CORES := $(RATE_THREADS)

# SUMMARY
# One row per run, read from the logs each time. A log without BENCH PASS, or without a figure that its row
# needs, fails the summary. The rows of each variant are followed by the mean, least and greatest of each column
# over the seeds. A dash marks a channel that the variant leaves idle.
RATE_SUSTAINED_HEAD := depth channels latency seed ceiling/ns results/ns ch0_pct ch1_pct ch2_pct ch3_pct \
	beats/cycle stall_share reads/result id_period_ns
RATE_SUSTAINED_FIGURES := miss_ceiling_per_ns results_per_ns channel0_ceiling_pct channel1_ceiling_pct \
	channel2_ceiling_pct channel3_ceiling_pct r_beats_per_fab_cycle r_stall_share reads_per_result read_id_period_ns
RATE_DRAIN_HEAD := depth channels seed beats fab_cycles beats/cycle
RATE_DRAIN_FIGURES := drain_beats drain_fab_cycles drain_beats_per_fab_cycle
rate_lead = $(call rate_field,$(1),1) $(call rate_field,$(1),3)$(if $(call rate_sustained,$(1)), $(call \
	rate_field,$(1),4))
rate_figures = $(if $(call rate_sustained,$(1)),$(RATE_SUSTAINED_FIGURES),$(RATE_DRAIN_FIGURES))

# $(call rate_row,LOG,CHANNELS,LEADING COLUMNS,FIGURES): the row of one log; a channel figure of an idle channel
# prints as a dash
rate_row = awk -v figures='$(4)' -v channels=$(2) -v lead='$(3)' ' \
	$$1 == "FIGURE" { value[$$2] = $$3 } \
	$$0 == "BENCH PASS" { passed = 1 } \
	END { \
	  count = split(figures, name, " "); row = lead; missing = ""; \
	  for (i = 1; i <= count; i++) { \
	    if (name[i] ~ /^channel[0-9]_/ && substr(name[i], 8, 1) + 0 >= channels) row = row " -"; \
	    else if (name[i] in value) row = row " " value[name[i]]; \
	    else missing = missing " " name[i]; \
	  } \
	  if (!passed) { print "$(1): no BENCH PASS" > "/dev/stderr"; exit 1 } \
	  if (missing != "") { print "$(1): no FIGURE" missing > "/dev/stderr"; exit 1 } \
	  print row }' $(1)

# $(call rate_spread,KEYS,SEED COLUMN): the rows grouped by their first KEYS columns, each group followed by the
# mean (one decimal place more than the rows give), least and greatest of every column after the seed
rate_spread = awk -v keys=$(1) -v seed_column=$(2) ' \
	function spread(key, label,   i, row) { \
	  row = key label; \
	  for (i = seed_column + 1; i <= width[key]; i++) \
	    if (!((key, i) in sum)) row = row " -"; \
	    else if (label == "mean") row = row " " sprintf("%." places[key, i] + 1 "f", sum[key, i] / rows[key]); \
	    else if (label == "least") row = row " " low_text[key, i]; \
	    else row = row " " high_text[key, i]; \
	  print row } \
	{ key = ""; for (i = 1; i <= keys; i++) key = key $$i " "; \
	  if (!(key in rows)) { order[++groups] = key; width[key] = NF } \
	  rows[key]++; text[key] = text[key] $$0 "\n"; \
	  for (i = seed_column + 1; i <= NF; i++) if ($$i != "-") { \
	    number = $$i + 0; sum[key, i] += number; \
	    places[key, i] = index($$i, ".") ? length($$i) - index($$i, ".") : 0; \
	    if (rows[key] == 1 || number < low[key, i]) { low[key, i] = number; low_text[key, i] = $$i } \
	    if (rows[key] == 1 || number > high[key, i]) { high[key, i] = number; high_text[key, i] = $$i } } } \
	END { for (g = 1; g <= groups; g++) { printf "%s", text[order[g]]; spread(order[g], "mean"); \
	  spread(order[g], "least"); spread(order[g], "greatest") } }'

$(RATE_DIR)/summary.txt: $(foreach run,$(RATE_RUNS),$(RATE_DIR)/$(run).pass) FORCE
	@rm -f $@ $@.sustained $@.drain
	@status=0; \
	$(foreach variant,$(RATE_VARIANTS),$(foreach seed,$(RATE_SEEDS),$(call rate_row,$(RATE_DIR)/$(call \
	  rate_name,$(variant))-s$(seed).log,$(call rate_field,$(variant),3),$(call rate_lead,$(variant)) $(seed),$(call \
	  rate_figures,$(variant))) >> $@.$(call rate_field,$(variant),2) || status=1;)) \
	exit $$status
	@{ echo "Sustained load, core cycles 4,000 to 12,000 after LOOKUP_EN"; \
	  { echo "$(RATE_SUSTAINED_HEAD)"; $(call rate_spread,3,4) < $@.sustained; } | column -t; echo; \
	  echo "Drain of every entry's reads, released on one fab edge"; \
	  { echo "$(RATE_DRAIN_HEAD)"; $(call rate_spread,2,3) < $@.drain; } | column -t; } > $@
	@rm -f $@.sustained $@.drain

# Two runs at a time keep the simulators within eight threads, whatever -j the caller gave.
miss-rate:
	@mkdir -p $(RATE_DIR)
	start=$$(date +%s); $(MAKE) --no-print-directory -j$(RATE_JOBS) $(RATE_DIR)/summary.txt; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s wall, exit $$status" > $(RATE_DIR)/time.txt; exit $$status
	@cat $(RATE_DIR)/summary.txt $(RATE_DIR)/time.txt
