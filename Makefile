# Faenza-OCR build and sign-off
SHELL := /bin/bash
CONFIG := signoff/faenza_ocr.toml
JOBS ?= 4

.PHONY: all bench_src bench mutants coverage early signoff vectors unit ci clean

all: handoff

# The release's bench: the locked bench with tests/bench/bench.patch, in build/bench
bench_src: build/bench/design.json

build/bench/design.json: design.json tests/bench/bench.patch tests/bench/prepare.sh $(wildcard tb/*.sv)
	bash tests/bench/prepare.sh

# bench and sign-off
bench: bench_src
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants: bench_src
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

coverage: bench_src
	signoff run $(CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

early: build/flow/3_3_detail_place.odb bench_src
	signoff run $(CONFIG) -j $(JOBS) --early build/flow/3_3_detail_place.odb --out build/signoff/early

# Release 2.2: the sign-off command and the project's own steps (scripts/signoff.sh). Releases
# 2.0 and 2.1 (ECO 2, eco/) are built and signed off by make signoff at commit 7dd882b, releases
# 1.2 and 1.3 at commit 8b9a7d4.
signoff: final views bench_src
	bash scripts/signoff.sh

# reference vectors
vectors:
	python3 model/vectors.py --out tests/cases

# unit benches
unit:
	$(MAKE) -C tests/unit

ci:
	bash .ci/run

clean:
	rm -rf build/flow build/signoff build/bench

-include flow/flow.mk


# continuous integration
.PHONY: check
check:
	bash scripts/check.sh
