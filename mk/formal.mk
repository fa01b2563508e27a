# Equivalence proofs

FORMAL_WORK := build/formal
FORMAL_JOBS ?= 1
FORMAL_TIME_LIMIT ?= 3600
FORMAL_TOOLS := sby yosys yosys-smtbmc yices-smt2
LANE_BUFFER_RTL ?= rtl/vrob_lane_buffer.v
LANE_BUFFER_SBY ?= formal/lane_buffer.sby
COMMIT_RTL ?= rtl/vrob_commit.v
POINT_COPY_RTL ?= rtl/vrob_point_copy.v
ALLOC_RTL ?= rtl/vrob_alloc.v

.PHONY: prove-lane-buffer prove-point-copies prove-lowest-per-entry formal-tools

# Check for the prover and its solver
formal-tools:
	@for tool in $(FORMAL_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "formal: $$tool is not installed"; exit 1; }; \
	done

# Run one task of a proof and keep its log.
# Arguments: proof name, sby file, task, the line that only a pass prints, and
# the environment of the run.
define formal_task
	@mkdir -p $(FORMAL_WORK)
	@echo "formal: $(1) $(3): running $(2)"
	@start=$$(date +%s); status=0; \
	env $(5) timeout $(FORMAL_TIME_LIMIT) sby -f -j $(FORMAL_JOBS) -d $(FORMAL_WORK)/$(1)_$(3) $(2) $(3) > $(FORMAL_WORK)/$(1)_$(3).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status = 124 ]; then \
	  result="FAIL (no result within $(FORMAL_TIME_LIMIT) s)"; \
	elif [ $$status = 0 ] && grep -q "DONE (PASS, rc=0)" $(FORMAL_WORK)/$(1)_$(3).log \
	    && grep -q "$(4)" $(FORMAL_WORK)/$(1)_$(3).log && grep -q "^PASS" $(FORMAL_WORK)/$(1)_$(3)/status; then \
	  result=PASS; \
	else \
	  result="FAIL (sby exit $$status)"; \
	fi; \
	grep -h "failed assertion\|Unreached cover\|ERROR\|DONE (" $(FORMAL_WORK)/$(1)_$(3).log | sed -e 's/^SBY *[0-9:]* //' | head -8; \
	grep -o "failed assertion .* at [a-z_]*\.s*v:[0-9]*" $(FORMAL_WORK)/$(1)_$(3).log | sed -e 's/.* at //' | sort -u | head -4 \
	  | while IFS=: read -r file line; do \
	      echo "  $$file:$$line: $$(sed -n "$${line}s/^ *//p" $(FORMAL_WORK)/$(1)_$(3)/src/$$file)"; \
	    done; \
	echo "formal: $(1) $(3): $$result in $$seconds s, log $(FORMAL_WORK)/$(1)_$(3).log"; \
	case "$$result" in PASS) ;; *) exit 1;; esac
endef

# Prove release 1.1's lane buffer and the current one equal at their outputs
prove-lane-buffer: formal-tools
	@test -f $(LANE_BUFFER_RTL) || { echo "formal: $(LANE_BUFFER_RTL) is missing"; exit 1; }
	$(call formal_task,lane_buffer,$(LANE_BUFFER_SBY),prove,successful proof by k-induction,LANE_BUFFER_RTL=$(LANE_BUFFER_RTL))
	$(call formal_task,lane_buffer,$(LANE_BUFFER_SBY),cover,reached cover statement,LANE_BUFFER_RTL=$(LANE_BUFFER_RTL))
	@echo "formal: lane_buffer: PASS"

# Prove every commit point copy equal to head_point and the commit unit equal
# to the one before the copies
prove-point-copies: formal-tools
	@test -f $(COMMIT_RTL) -a -f $(POINT_COPY_RTL) || { echo "formal: $(COMMIT_RTL) or $(POINT_COPY_RTL) is missing"; exit 1; }
	$(call formal_task,point_copies,formal/point_copies.sby,bmc,returned pass,COMMIT_RTL=$(COMMIT_RTL) POINT_COPY_RTL=$(POINT_COPY_RTL))
	$(call formal_task,point_copies,formal/point_copies.sby,prove,successful proof by k-induction,COMMIT_RTL=$(COMMIT_RTL) POINT_COPY_RTL=$(POINT_COPY_RTL))
	$(call formal_task,point_copies,formal/point_copies.sby,cover,reached cover statement,COMMIT_RTL=$(COMMIT_RTL) POINT_COPY_RTL=$(POINT_COPY_RTL))
	@echo "formal: point_copies: PASS"

# Prove the per-entry compare of the lowest faulting group equal to the
# coalescer's compare
prove-lowest-per-entry: formal-tools
	@test -f $(ALLOC_RTL) || { echo "formal: $(ALLOC_RTL) is missing"; exit 1; }
	$(call formal_task,lowest_per_entry,formal/lowest_per_entry.sby,prove,successful proof by k-induction,ALLOC_RTL=$(ALLOC_RTL))
	$(call formal_task,lowest_per_entry,formal/lowest_per_entry.sby,cover,reached cover statement,ALLOC_RTL=$(ALLOC_RTL))
	@echo "formal: lowest_per_entry: PASS"
