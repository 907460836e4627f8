# Reference model and test cases

ROOT := $(abspath $(CURDIR)/..)
OUT := $(ROOT)/build/model
CASES := $(ROOT)/tests/cases
MODEL := $(OUT)/txs_model

CC := cc
CFLAGS := -O2 -std=c99 -Wall

# PERTURB=zigzag, rate or dist builds nothing new, it only passes the option
# to every model command, so that each self-check can be seen to fail.
RUN := $(MODEL)$(if $(PERTURB), --perturb $(PERTURB))

define generate
	$(RUN) gen --seed 1 --kind mixed --out $(1)/mixed
	$(RUN) gen --seed 2 --kind sustained --out $(1)/sustained
	$(RUN) gen --seed 3 --kind extremes --out $(1)/extremes
	awk -f worked_tables.awk > $(1)/worked.tables
endef

.PHONY: all cases check

all: $(MODEL)

$(MODEL): txs_model.c | $(OUT)
	$(CC) $(CFLAGS) -o $@ txs_model.c

$(OUT):
	mkdir -p $@

cases: $(MODEL)
	mkdir -p $(CASES)
	$(call generate,$(CASES))

check: $(MODEL)
	$(call generate,$(OUT))
	sh check.sh "$(RUN)" $(CASES) $(OUT)
