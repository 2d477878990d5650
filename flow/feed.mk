# Static drop with the chip's feed: TopMetal2 straps across the block's TopMetal1 straps, on the delivered layouts
# of ECO 3 and the derivative, those with the position wrap

# The chip's straps of each net every FEED_PITCH um. The lowest sits 1 um short of a pitch above the south edge, so
# that the south end of every block strap hangs unfed for a whole pitch. No alignment of the chip's straps leaves an
# end longer, and the south band draws the most current in both layouts. FEED_WIDE_PITCH is a run beyond the limit.
FEED_PITCH ?= 450
FEED_WIDE_PITCH ?= 750
FEED_SHARE_PCT = 0.5
FEED_JOBS ?= 2

.PHONY: feed-points eco3-feed compact-feed eco3-feed-wide compact-feed-wide feed-check-bad feed-picture

feed-points: eco3-feed compact-feed feed-check-bad

# $(1): revision folder, $(2): configuration, $(3): pitch
define feed_run
	@mkdir -p $(1)/feed
	python3 scripts/feed_points.py $(1)/final/atrium_pm.def --pitch $(3) --out $(1)/feed/points_$(3).toml
	signoff run $(2) -D feed_points=$(1)/feed/points_$(3).toml --only power,ir -j $(FEED_JOBS) \
		--out $(1)/feed/signoff_$(3) > $(1)/feed/signoff_$(3).log 2>&1 || { tail -20 $(1)/feed/signoff_$(3).log; exit 1; }
	@tail -3 $(1)/feed/signoff_$(3).log
endef

FEED_CHECK = python3 scripts/check_feed_drop.py --max-pct $(FEED_SHARE_PCT)

FEED_ECO3_DIR = $(WRAP_ECO3_DIR)
FEED_COMPACT_DIR = $(WRAP_COMPACT_DIR)
FEED_INPUTS = $(WRAP_ECO3_DIR)/src.files $(WRAP_ECO3_DIR)/synth/atrium_pm.v wrap-compact-synth

eco3-feed: $(FEED_ECO3_DIR)/final/atrium_pm.def $(FEED_ECO3_DIR)/final/atrium_pm.gds $(FEED_INPUTS)
	$(call feed_run,$(FEED_ECO3_DIR),signoff/atrium_pm_eco3_wrap_feed.toml,$(FEED_PITCH))
	$(FEED_CHECK) --points $(FEED_ECO3_DIR)/feed/points_$(FEED_PITCH).toml $(FEED_ECO3_DIR)/feed/signoff_$(FEED_PITCH)/report.json

compact-feed: $(FEED_COMPACT_DIR)/final/atrium_pm.def $(FEED_COMPACT_DIR)/final/atrium_pm.gds $(FEED_INPUTS)
	$(call feed_run,$(FEED_COMPACT_DIR),signoff/atrium_pm_compact_wrap_feed.toml,$(FEED_PITCH))
	$(FEED_CHECK) --points $(FEED_COMPACT_DIR)/feed/points_$(FEED_PITCH).toml $(FEED_COMPACT_DIR)/feed/signoff_$(FEED_PITCH)/report.json

# The wider pitch must break the block's share: the check is expected to fail there.
eco3-feed-wide: $(FEED_ECO3_DIR)/final/atrium_pm.def $(FEED_ECO3_DIR)/final/atrium_pm.gds $(FEED_INPUTS)
	$(call feed_run,$(FEED_ECO3_DIR),signoff/atrium_pm_eco3_wrap_feed.toml,$(FEED_WIDE_PITCH))
	@if $(FEED_CHECK) --points $(FEED_ECO3_DIR)/feed/points_$(FEED_WIDE_PITCH).toml \
		$(FEED_ECO3_DIR)/feed/signoff_$(FEED_WIDE_PITCH)/report.json; then \
		echo "ECO 3 keeps its share at $(FEED_WIDE_PITCH) um too"; fi

compact-feed-wide: $(FEED_COMPACT_DIR)/final/atrium_pm.def $(FEED_COMPACT_DIR)/final/atrium_pm.gds $(FEED_INPUTS)
	$(call feed_run,$(FEED_COMPACT_DIR),signoff/atrium_pm_compact_wrap_feed.toml,$(FEED_WIDE_PITCH))
	@if $(FEED_CHECK) --points $(FEED_COMPACT_DIR)/feed/points_$(FEED_WIDE_PITCH).toml \
		$(FEED_COMPACT_DIR)/feed/signoff_$(FEED_WIDE_PITCH)/report.json; then \
		echo "the derivative keeps its share at $(FEED_WIDE_PITCH) um too"; fi

# The check must reject a drop over the share, a run without the drop check, and a run fed over the block's pins.
FEED_BAD = $(FEED_COMPACT_DIR)/feed/bad
feed-check-bad: $(FEED_COMPACT_DIR)/feed/signoff_$(FEED_PITCH)/report.json
	python3 scripts/make_bad_feed_report.py $(FEED_COMPACT_DIR)/feed/signoff_$(FEED_PITCH)/report.json $(FEED_BAD) $(FEED_SHARE_PCT)
	@for kind in over missing pins; do \
		if $(FEED_CHECK) --points $(FEED_COMPACT_DIR)/feed/points_$(FEED_PITCH).toml $(FEED_BAD)_$$kind.json > $(FEED_BAD)_$$kind.log; \
		then cat $(FEED_BAD)_$$kind.log; echo "the drop check passed the bad report $$kind"; exit 1; fi; \
		grep "^FAIL" $(FEED_BAD)_$$kind.log; done
	@echo "the drop check rejects the three bad reports, as it must"

# Picture of the derivative's drop on VDD at the chosen pitch, for its run record
feed-picture: $(FEED_COMPACT_DIR)/feed/signoff_$(FEED_PITCH)/report.json
	python3 scripts/drop_picture.py $(FEED_COMPACT_DIR)/feed/signoff_$(FEED_PITCH)/ir/VDD.voltage.csv \
		--def $(FEED_COMPACT_DIR)/final/atrium_pm.def --points $(FEED_COMPACT_DIR)/feed/points_$(FEED_PITCH).toml \
		--um-per-pixel 3 --out $(FEED_COMPACT_DIR)/feed/drop_vdd_$(FEED_PITCH).png
