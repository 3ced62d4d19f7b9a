# $(call eco_route_retries,flow command,run settings,access pin list,pins known before)
# An ECO session that edits and routes the database, then the finish and GDS stages. Pins at which
# such a route stopped with DRT-1231 are listed, and the session runs again, up to three times, when
# it adds one.
define eco_route_retries
	cp $(4) $(3)
	for attempt in 1 2 3; do \
	  $(1) run $(2) ECO_ACCESS_PINS=$(abspath $(3)) && break; \
	  test $$attempt -lt 3 || exit 1; \
	  test $$(wc -l < $(3)) -ge $$(( $$(wc -l < $(4)) + attempt )) || exit 1; \
	done
	$(1) do-finish
	$(1) do-gds
endef
