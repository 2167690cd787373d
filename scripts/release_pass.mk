# RELEASE PASS
# The eight steps of a release pass, each a make call with its output in build/release_pass/STEP.log and its start,
# end (UTC) and exit status in build/release_pass/steps.txt. A step starts once the steps that it reads have ended,
# whatever their result, and the target fails at the end if any step failed.
# The release bars run sign-off again into build/signoff, emptying each level's folder first, and every other step
# reads those folders, so the release goes last. The hand-off, the cases and the pictures each write the slice's views
# again, and the cases also rewrite the slice's hand-off folder, which the port comparison reads, so these never
# overlap. pair and the cases route into the same folder.
# The steps call make by name rather than through $(MAKE): make -n release-pass then runs none of them, and each step
# runs as a plain make call outside this one's job slots.
RELEASE_PASS_DIR := build/release_pass
RELEASE_PASS_STEPS := signoff handoff power-corners liberty-ports pair cases picture release
RELEASE_PASS_MAKE ?= make --no-print-directory
# RELEASE_PASS_COMMAND_<step> replaces a step's command, for a trial of the order and logs (true, false, sleep 1).
release_pass_command = $(or $(RELEASE_PASS_COMMAND_$(1)),$(RELEASE_PASS_MAKE) $(1))

# $(1) step
define release_pass_step
{ echo "=== $(1) start $$(date -u '+%F %T')" >> $(RELEASE_PASS_DIR)/steps.txt; \
  $(call release_pass_command,$(1)) > $(RELEASE_PASS_DIR)/$(1).log 2>&1; status=$$?; \
  echo "=== $(1) end $$(date -u '+%F %T') rc=$$status" >> $(RELEASE_PASS_DIR)/steps.txt; }
endef

.PHONY: release-pass
release-pass:
	@rm -rf $(RELEASE_PASS_DIR) && mkdir -p $(RELEASE_PASS_DIR)
	@$(call release_pass_step,signoff); \
	( $(call release_pass_step,power-corners) ) & power=$$!; \
	$(call release_pass_step,handoff); \
	( $(call release_pass_step,liberty-ports) ) & ports=$$!; \
	$(call release_pass_step,pair); \
	wait $$ports; \
	$(call release_pass_step,cases); \
	$(call release_pass_step,picture); \
	wait $$power; \
	$(call release_pass_step,release)
	@cat $(RELEASE_PASS_DIR)/steps.txt
	@failed=0; for step in $(RELEASE_PASS_STEPS); do \
	    line=$$(grep -E "^=== $$step end " $(RELEASE_PASS_DIR)/steps.txt); \
	    case "$$line" in *" rc=0") ;; \
	        "") echo "release pass: $$step has no end line"; failed=1 ;; \
	        *) echo "release pass: $$step failed (rc=$${line##*rc=}), see $(RELEASE_PASS_DIR)/$$step.log"; failed=1 ;; \
	    esac; \
	done; \
	if [ $$failed -ne 0 ]; then echo "release pass: FAIL"; exit 1; fi; \
	echo "release pass: all $(words $(RELEASE_PASS_STEPS)) steps passed"
