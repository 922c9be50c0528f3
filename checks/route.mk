# Routed design against the route targets, and the same check on inputs that break them

ROUTE_SUMMARY := $(PNR_REPORTS)/6_route_summary.txt
ROUTE_DRC := $(PNR_REPORTS)/5_route_drc.rpt
ROUTE_LOG := $(PNR_LOGS)/6_report.log
ROUTE_GRT_LOG := $(PNR_LOGS)/5_1_grt.log
ROUTE_CHECK := python3 scripts/check_route.py
ROUTE_TRACKS = --free '$(PNR_GRT_FREE)' --short '$(PNR_GRT_SHORT)'

.PHONY: route-check route-check-broken
route-check: final route-check-broken
	$(ROUTE_CHECK) $(ROUTE_SUMMARY) $(ROUTE_DRC) $(ROUTE_LOG) signoff/pending \
	    --global-route-log $(ROUTE_GRT_LOG) $(ROUTE_TRACKS)

# Each broken case must fail for its own reason: negative slack in the summary, and a global route
# that ends with edges short of tracks beside a summary that meets every target.
route-check-broken:
	mkdir -p $(BUILD)/route-check
	status=0; $(ROUTE_CHECK) tests/cases/route_summary_broken.txt /dev/null /dev/null /dev/null \
	    --global-route-log /dev/null $(ROUTE_TRACKS) > $(BUILD)/route-check/summary_broken.log || status=$$?; \
	    test $$status -eq 1 && grep -q '^FAIL    route_setup' $(BUILD)/route-check/summary_broken.log || \
	    { echo "check_route.py passed a summary with negative slack" >&2; exit 1; }
	status=0; $(ROUTE_CHECK) tests/cases/route_summary_met.txt /dev/null /dev/null /dev/null \
	    --global-route-log $(PNR_GRT_SHORT_CASE) $(ROUTE_TRACKS) > $(BUILD)/route-check/tracks_short.log \
	    || status=$$?; \
	    grep '^FAIL' $(BUILD)/route-check/tracks_short.log; \
	    test $$status -eq 1 && test "$$(grep -c '^FAIL' $(BUILD)/route-check/tracks_short.log)" -eq 1 && \
	    grep -q '^FAIL    route_tracks .* 2 gcell edges short of tracks' $(BUILD)/route-check/tracks_short.log || \
	    { echo "check_route.py passed a global route with edges short of tracks" >&2; exit 1; }
