# As-built document

# The final databases of both levels by default. The figures are only read, so
# two threads are enough.
AS_BUILT_RUN ?=
AS_BUILT_OUT ?= doc/as_built.rst
AS_BUILT_REPORTS ?= build/as_built
AS_BUILT_CHAN_DB ?= $(CHAN_DIR)/final/txhm_chan.odb
AS_BUILT_TOP_DB ?= $(TOP_DIR)/final/txhm_top.odb
AS_BUILT_COMMIT ?= $(shell git rev-parse --short HEAD)
AS_BUILT_THREADS ?= 2

# Sign-off reports are optional, and their figures go in only when named
AS_BUILT_CHAN_SIGNOFF ?=
AS_BUILT_TOP_SIGNOFF ?=
as_built_signoff = $(if $(AS_BUILT_CHAN_SIGNOFF),--chan-report $(AS_BUILT_CHAN_SIGNOFF)) \
                   $(if $(AS_BUILT_TOP_SIGNOFF),--top-report $(AS_BUILT_TOP_SIGNOFF))

# Read one level's database. Only the script's own lines go to the figures
# file, and the full log stays beside it.
# Arguments: level, database
define as_built_level
	@mkdir -p $(AS_BUILT_REPORTS)
	@echo "doc-as-built: reading $(2)"
	@env $(STAGE_ENV) $($(1)_STAGE_ENV) TXHM_CHAN_VIEWS=$(CHAN_FINAL_VIEWS) THREADS=$(AS_BUILT_THREADS) \
	  TXHM_AS_BUILT_DB=$(2) $(OPENROAD) -threads $(AS_BUILT_THREADS) -no_init -no_splash -exit scripts/as_built.tcl \
	  > $(AS_BUILT_REPORTS)/as_built_$(1).log 2>&1; status=$$?; \
	grep "^as_built:" $(AS_BUILT_REPORTS)/as_built_$(1).log > $(AS_BUILT_REPORTS)/as_built_$(1).txt; \
	grep -E "^as_built: (FAIL|done)" $(AS_BUILT_REPORTS)/as_built_$(1).log; \
	if [ $$status -ne 0 ]; then echo "doc-as-built: FAIL, see $(AS_BUILT_REPORTS)/as_built_$(1).log"; exit 1; fi
endef

.PHONY: doc-as-built doc-as-built-bad
doc-as-built:
	@test -n "$(AS_BUILT_RUN)" || { echo "doc-as-built: set AS_BUILT_RUN to the run's name"; exit 1; }
	$(call as_built_level,chan,$(AS_BUILT_CHAN_DB))
	$(call as_built_level,top,$(AS_BUILT_TOP_DB))
	$(PYTHON) scripts/as_built.py --chan $(AS_BUILT_REPORTS)/as_built_chan.txt --top $(AS_BUILT_REPORTS)/as_built_top.txt \
	  $(as_built_signoff) --run $(AS_BUILT_RUN) --commit $(AS_BUILT_COMMIT) --out $(AS_BUILT_OUT)

# The formatter must take the unbroken pair, then refuse each broken case with
# its own fault named
as_built_bad = tests/cases/as_built_bad
define as_built_refuses
	@if $(PYTHON) scripts/as_built.py --run bad --commit bad --out $(TMPDIR)/as_built_bad.rst $(1) \
	    > $(TMPDIR)/as_built_bad.log 2>&1; then \
	  echo "doc-as-built-bad: the formatter accepted $(strip $(2))"; exit 1; fi; \
	grep "^as_built: FAIL" $(TMPDIR)/as_built_bad.log; \
	grep -q "^as_built: FAIL.*$(strip $(3))" $(TMPDIR)/as_built_bad.log || \
	  { echo "doc-as-built-bad: $(strip $(2)) refused, but not for '$(strip $(3))'"; exit 1; }
endef

doc-as-built-bad:
	@$(PYTHON) scripts/as_built.py --run good --commit good --out $(TMPDIR)/as_built_good.rst \
	  --chan $(as_built_bad)/chan.txt --top $(as_built_bad)/top.txt > $(TMPDIR)/as_built_good.log 2>&1 || \
	  { cat $(TMPDIR)/as_built_good.log; echo "doc-as-built-bad: the formatter refused the unbroken pair"; exit 1; }
	@echo "doc-as-built-bad: the unbroken pair is accepted"
	$(call as_built_refuses,--chan $(as_built_bad)/chan.txt --top $(as_built_bad)/top_no_grid.txt,\
	  a top without its power grid,no power grid straps of VDD)
	$(call as_built_refuses,--chan $(as_built_bad)/chan_garbled.txt --top $(as_built_bad)/top.txt,\
	  a partition with a garbled line,line [0-9]* cannot be parsed)
	$(call as_built_refuses,--chan $(as_built_bad)/chan.txt --top $(as_built_bad)/top_cut.txt,\
	  a top whose script stopped early,did not finish)
	$(call as_built_refuses,--chan $(as_built_bad)/chan.txt --top $(as_built_bad)/missing.txt,\
	  a missing input,cannot read)
	$(call as_built_refuses,--chan $(as_built_bad)/chan.txt --top $(as_built_bad)/top.txt \
	  --chan-report $(as_built_bad)/chan_report_no_ir.json,a sign-off report without its ir check,no ir check)
	@echo "doc-as-built-bad: every broken input refused"
