# Routed design against the route targets, and the same check on a summary that breaks them

ROUTE_SUMMARY := $(PNR_REPORTS)/6_route_summary.txt
ROUTE_DRC := $(PNR_REPORTS)/5_route_drc.rpt
ROUTE_LOG := $(PNR_LOGS)/6_report.log
ROUTE_CHECK := python3 scripts/check_route.py

.PHONY: route-check route-check-broken
route-check: final route-check-broken
	$(ROUTE_CHECK) $(ROUTE_SUMMARY) $(ROUTE_DRC) $(ROUTE_LOG) signoff/pending

route-check-broken:
	status=0; $(ROUTE_CHECK) tests/cases/route_summary_broken.txt /dev/null /dev/null /dev/null || status=$$?; \
	    test $$status -eq 1 || { echo "check_route.py passed a summary with negative slack" >&2; exit 1; }
