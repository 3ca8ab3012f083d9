# Faenza-OCR build and sign-off
SHELL := /bin/bash
CONFIG := signoff/faenza_ocr.toml
JOBS ?= 4

.PHONY: all bench mutants coverage early signoff vectors unit ci clean

all: handoff

# bench and sign-off
bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

early: build/flow/3_3_detail_place.odb
	signoff run $(CONFIG) -j $(JOBS) --early build/flow/3_3_detail_place.odb --out build/signoff/early

# Release 2.0 and, on its routed database, ECO 2 (release 2.1): the sign-off command and the
# project's own steps (scripts/signoff.sh) for each, the ECO's stages beside the release's
# sign-off (scripts/signoff_all.sh). Releases 1.2 and 1.3 are built and signed off by make
# signoff at commit 8b9a7d4.
signoff: final views
	bash scripts/signoff_all.sh

# reference vectors
vectors:
	python3 model/vectors.py --out tests/cases

# unit benches
unit:
	$(MAKE) -C tests/unit

ci:
	bash .ci/run

clean:
	rm -rf build/flow build/signoff build/eco

-include flow/flow.mk
-include eco/eco.mk

# The hand-off views of release 2.1 beside release 2.0's
handoff: eco_handoff


# continuous integration
.PHONY: check
check:
	bash scripts/check.sh
