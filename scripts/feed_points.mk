# Sign-off feed points of the top, from the supply straps of its final layout

.PHONY: feed-points check-feed-points check-feed-points-selftest

FEED_POINTS := signoff/tcs_top.feed_points.toml
FEED_POINTS_DEF ?= build/tcs_top/final/final.def
FEED_POINTS_BUILD ?= build/feed_points
FEED_POINTS_NEW := $(FEED_POINTS_BUILD)/tcs_top.feed_points.toml
FEED_POINTS_DIFF_OPTIONS ?=

# Generator session, writing $(FEED_POINTS_NEW)
define feed_points_run
	rm -rf $(FEED_POINTS_BUILD)
	mkdir -p $(FEED_POINTS_BUILD)
	DEF=$(FEED_POINTS_DEF) OUTPUT=$(FEED_POINTS_NEW) PARTITION_LEF=$(LAYOUT_VIEWS)/tcs_partition.lef \
	SETTINGS=flow/settings/tcs_top.tcl \
	$(OPENROAD) -no_init -threads 1 -exit scripts/feed_points.tcl > $(FEED_POINTS_BUILD)/generate.log 2>&1 \
	  || { tail -3 $(FEED_POINTS_BUILD)/generate.log; echo "feed-points: FAIL, no feed points from $(FEED_POINTS_DEF)"; exit 1; }
	@grep "^feed-points: " $(FEED_POINTS_BUILD)/generate.log
endef

feed-points:
	$(feed_points_run)
	cp $(FEED_POINTS_NEW) $(FEED_POINTS)
	@echo "feed-points: wrote $(FEED_POINTS)"

check-feed-points:
	$(feed_points_run)
	@if diff -u $(FEED_POINTS_DIFF_OPTIONS) $(FEED_POINTS) $(FEED_POINTS_NEW) > $(FEED_POINTS_BUILD)/feed_points.diff; then \
	  echo "check-feed-points: PASS, $(FEED_POINTS) holds the feed points of $(FEED_POINTS_DEF)"; \
	else \
	  cat $(FEED_POINTS_BUILD)/feed_points.diff; \
	  echo "check-feed-points: FAIL, $(FEED_POINTS) differs from the straps of $(FEED_POINTS_DEF) (make feed-points writes it again)"; \
	  exit 1; \
	fi

# The check must fail on the points of release 1.0, which were typed in
# before the core moved one row up. They lie 3.78 um below the centre of
# every 10 um strap, and the narrow VSS strap at y = 14.0 um has none.
FEED_POINTS_CASE := tests/cases/feed_points_stale.toml
FEED_POINTS_SELFTEST ?= build/feed_points_selftest
check-feed-points-selftest:
	rm -rf $(FEED_POINTS_SELFTEST)
	mkdir -p $(FEED_POINTS_SELFTEST)
	@status=0; \
	$(MAKE) --no-print-directory check-feed-points FEED_POINTS=$(FEED_POINTS_CASE) FEED_POINTS_BUILD=$(FEED_POINTS_SELFTEST)/check \
	  > $(FEED_POINTS_SELFTEST)/check.log 2>&1 || status=$$?; \
	grep "^check-feed-points: " $(FEED_POINTS_SELFTEST)/check.log || true; \
	diff=$(FEED_POINTS_SELFTEST)/check/feed_points.diff; \
	if [ $$status = 0 ] || ! grep -q "^check-feed-points: FAIL, $(FEED_POINTS_CASE) differs" $(FEED_POINTS_SELFTEST)/check.log \
	   || ! grep -qF -e '+  ["TopMetal2", 1.0, 14.0], ' $$diff \
	   || ! grep -qF -e '-  ["TopMetal2", 1.0, 50.4], ' $$diff; then \
	  tail -5 $(FEED_POINTS_SELFTEST)/check.log; \
	  echo "check-feed-points-selftest: FAIL, the check did not fail on $(FEED_POINTS_CASE)"; exit 1; \
	fi
	@echo "check-feed-points-selftest: PASS, the check failed on $(FEED_POINTS_CASE)"
