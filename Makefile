SIGNOFF_CONFIG := signoff/bcp.toml
PYTHON ?= python3

.PHONY: ci cases check-cases model-test fft-check bench mutants faults place early floorplan-check signoff handoff refresh-views two-instances clean

# CI ENTRY
ci:
	bash scripts/ci.sh

# MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

model-test:
	$(PYTHON) -m pytest -q model

fft-check:
	$(PYTHON) model/check_fft.py

# SIGN-OFF GROUPS
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

faults:
	signoff run $(SIGNOFF_CONFIG) --only faults --out build/signoff/faults

# FULL SIGN-OFF
# Rebuilds every stage to the GDS, then runs the sign-off command and the project's own checks.
signoff:
	bash scripts/signoff.sh

# PHYSICAL FLOW
place:
	$(MAKE) -C flow place

early:
	signoff run $(SIGNOFF_CONFIG) --early build/flow/4_2_global.odb --out build/signoff/early

floorplan-check:
	$(PYTHON) scripts/check_floorplan.py --def build/flow/4_5_repair.def --settings flow/config.mk --synth build/flow/synth.v

# HAND-OFF
# The views for the chip team, from the closed layout, in build/handoff.
handoff:
	@test -f build/flow/final.odb || { echo "handoff: build/flow/final.odb is missing; make -f flow/Makefile final gds builds it, which takes hours"; exit 1; }
	$(MAKE) -f flow/Makefile handoff

# After a run that changed the layout, the built views replace the committed ones.
refresh-views:
	@test -f build/handoff/bcp.lef || { echo "refresh-views: build/handoff has no views; run make handoff first"; exit 1; }
	cp build/handoff/bcp.lef build/handoff/bcp_*.lib build/handoff/bcp_*.arrival views/

# Two blocks as the modem builds them, timed at every corner on the committed views (or VIEWS=build/handoff).
VIEWS ?= views
two-instances:
	status=0; for corner in ss tt ff; do \
	  CORNER=$$corner VIEWS=$(VIEWS) openroad -no_init -no_splash -exit scripts/two_instances.tcl || status=1; \
	done; exit $$status

clean:
	rm -rf build/*
