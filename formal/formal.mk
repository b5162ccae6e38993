# Formal proofs on the units of the sign-off survivors, run outside CI.
# Each run is job:task:verdict. A proof must pass, and every other task must
# fail with a trace, which shows that its check can see what it looks for.
FORMAL_BUILD := $(BUILD)/formal
FORMAL_RUNS := \
  classify_m16:proof:pass classify_m16:bad:fail classify_m16:raw:fail \
  access_returned:proof:pass access_returned:bad:fail \
  context_m25:proof:pass context_m25:bad:fail \
  seg_writer_fin:port:pass seg_writer_fin:prompt:pass seg_writer_fin:reach:fail \
  seg_writer_fin:port_cover:pass seg_writer_fin:prompt_cover:pass \
  seg_writer_miter:m27:fail seg_writer_miter:m93:fail

# Runs one at a time, so at most one solver is busy
.PHONY: formal
formal:
	@mkdir -p $(FORMAL_BUILD); status=0; \
	for run in $(FORMAL_RUNS); do \
	  IFS=: read -r job task verdict <<< "$$run"; \
	  dir=$(FORMAL_BUILD)/$${job}_$$task; \
	  start=$$(date +%s); \
	  sby -f formal/$$job.sby -d $$dir $$task > $$dir.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$verdict = pass ]; then want=0; else want=2; fi; \
	  if [ $$rc -eq $$want ]; then result=ok; else result=WRONG; status=1; fi; \
	  printf '%-18s %-13s expected %-4s sby rc %-2s %4s s  %s\n' $$job $$task $$verdict $$rc $$seconds $$result; \
	done; \
	exit $$status
