# Protocol models

BUILD ?= $(abspath ../build/model)
THREADS ?= 8
LIMIT ?= 300
export BUILD THREADS LIMIT

CHECK := ./check.sh

# Name, model, expected result, constants
define run
.PHONY: $(1)
$(1):
	@$(3) $(CHECK) $(1) $(2)
endef

MESSAGE_RUNS := \
  message_collide message_reset \
  message_no_last_beat_rule message_cancel_resend message_drop_answers \
  message_read_before_kept message_guard_resend_only message_hold_in_order \
  message_replace_retired

PIPELINE_RUNS := \
  pipeline_one_line pipeline_two_lines pipeline_two_lines_read_held \
  pipeline_earlier_rule pipeline_park_in_s2 pipeline_no_replace \
  pipeline_hold_every_request pipeline_r1_blind_to_r2 pipeline_r1_hit_waits

BUILT_RUNS := \
  built_one_line built_two_lines built_between built_park_full

KEEP_RUNS := \
  message_keep_full message_keep_fix_a message_keep_fix_a_ack_slot \
  message_keep_fix_ab message_keep_fix_ab_acks_first message_keep_fix_ab_ack_slot \
  message_keep_agent_reset message_keep_two_resets message_keep_resets

.PHONY: all message pipeline built keep summary clean
.NOTPARALLEL:

all: message pipeline built keep
	@$(MAKE) --no-print-directory summary

message: $(MESSAGE_RUNS)
pipeline: $(PIPELINE_RUNS)
built: $(BUILT_RUNS)
keep: $(KEEP_RUNS)

# Message model: two lines without link resets, one line with two resets
$(eval $(call run,message_collide,message.m pass LINK_RESETS=0))
$(eval $(call run,message_reset,message.m pass LINES=1 LINK_RESETS=2))

# Message model variants, each without one rule
$(eval $(call run,message_no_last_beat_rule,message.m "fail:never two owners" LINES=1 LINK_RESETS=0 SNOOP_AFTER_LAST_BEAT=false,MAX_ERRORS=1000 THREADS=1))
$(eval $(call run,message_cancel_resend,message.m "fail:newest value kept" LINES=1 RESEND_SURVIVES_SNOOP=false))
$(eval $(call run,message_drop_answers,message.m "fail:newest value kept" LINES=1 KEEP_DATA_ANSWERS=false))
$(eval $(call run,message_read_before_kept,message.m "fail:copy-back and read of one line at the home" LINES=1 WAIT_FOR_OLD_ANSWERS=false))
$(eval $(call run,message_guard_resend_only,message.m "fail:newest value kept" LINES=1 LINK_RESETS=0 GUARD_EVERY_COPYBACK=false))
$(eval $(call run,message_hold_in_order,message.m "fail:deadlock" LINK_RESETS=0 HOLD_BY_LINE=false))
$(eval $(call run,message_replace_retired,message.m "fail:answer replaced from a buffer line that was reused" LINES=1 LINK_RESETS=0 REPLACE_ONLY_PENDING=false))

# Pipeline model: one line with fabric stalls, two lines without them,
# once to idle and once with read data held at the fabric
$(eval $(call run,pipeline_one_line,pipeline.m pass))
$(eval $(call run,pipeline_two_lines,pipeline.m pass LINES=2 STALLS=0 HOLD_READ_DATA_CHECK=false))
$(eval $(call run,pipeline_two_lines_read_held,pipeline.m pass LINES=2 STALLS=0 IDLE_CHECK=false HOME_BURST=false))

# Pipeline model variants
$(eval $(call run,pipeline_earlier_rule,pipeline.m "fail:home serves stale data" HOLD_RULE=0))
$(eval $(call run,pipeline_park_in_s2,pipeline.m "fail:parked snoop lost" PARK_IN_S1=false))
$(eval $(call run,pipeline_no_replace,pipeline.m "fail:home serves stale data" REPLACE_FROM_BUFFER=false))
$(eval $(call run,pipeline_hold_every_request,pipeline.m "fail:deadlock" HOLD_RULE=1 LINES=2 STALLS=0))
$(eval $(call run,pipeline_r1_blind_to_r2,pipeline.m "fail:double allocation" R1_SEES_R2=false LINES=2 STALLS=0))
$(eval $(call run,pipeline_r1_hit_waits,pipeline.m "fail:deadlock" R1_HIT_TO_L2=false LINES=2 STALLS=0))

# Built pipeline model: one line with copy-backs and fabric stalls, two
# lines and two table entries, and one table entry with a home that sends
# snoops between the beats of a ReadData, once as built and once without the
# release of such a snoop while S0 waits for a table entry. With one entry a
# snoop waiting for a copy-back in R1 fills the table, which eight entries
# cannot, so the runs with one entry leave copy-backs out.
$(eval $(call run,built_one_line,pipeline_built.m pass LINES=1 TABLE_DEPTH=1))
$(eval $(call run,built_two_lines,pipeline_built.m pass STALLS=0 COPYBACKS=false HOLD_READ_DATA_CHECK=false))
$(eval $(call run,built_between,pipeline_built.m pass TABLE_DEPTH=1 STALLS=0 COPYBACKS=false BREAK_BEAT_RULE=true))
$(eval $(call run,built_park_full,pipeline_built.m "fail:deadlock" TABLE_DEPTH=1 STALLS=0 COPYBACKS=false BREAK_BEAT_RULE=true RELEASE_ON_STOP=false))

# Keep lines after a link reset: two lines with one keep line, one table
# entry, one tag and one place in front of R1, under the rules of release 1.0
# and with each part of the change (EARLY_KEPT_ACK is fix A,
# KEPT_ANSWERS_FIRST fix B, HOME_ACK_SLOT the home rule H-ack). Repeated
# link resets and the agent reset are checked with one line, and with two
# lines without the second requester's writes.
KEEP_SIZE := LINES=2 TAGS=1 REQUEST_DEPTH=1 QUEUE_SLOTS=2 KEEP_LINES=1 SNOOP_TABLE=1 CLEAN_DROPS=false
FIX_A := EARLY_KEPT_ACK=true
FIX_AB := EARLY_KEPT_ACK=true KEPT_ANSWERS_FIRST=true
$(eval $(call run,message_keep_full,message.m "fail:deadlock" $(KEEP_SIZE)))
$(eval $(call run,message_keep_fix_a,message.m "fail:deadlock" $(KEEP_SIZE) $(FIX_A)))
$(eval $(call run,message_keep_fix_a_ack_slot,message.m "fail:deadlock" $(KEEP_SIZE) $(FIX_A) HOME_ACK_SLOT=true))
$(eval $(call run,message_keep_fix_ab,message.m "fail:deadlock" $(KEEP_SIZE) $(FIX_AB)))
$(eval $(call run,message_keep_fix_ab_acks_first,message.m "fail:deadlock" $(KEEP_SIZE) $(FIX_AB) HOME_ACKS_FIRST=true))
$(eval $(call run,message_keep_fix_ab_ack_slot,message.m pass $(KEEP_SIZE) $(FIX_AB) HOME_ACK_SLOT=true))
$(eval $(call run,message_keep_agent_reset,message.m pass $(KEEP_SIZE) AGENT_RESETS=1 REQUESTER_WRITES=false $(FIX_AB) HOME_ACK_SLOT=true))
$(eval $(call run,message_keep_two_resets,message.m pass $(KEEP_SIZE) LINK_RESETS=2 REQUESTER_WRITES=false $(FIX_AB) HOME_ACK_SLOT=true))
$(eval $(call run,message_keep_resets,message.m pass LINES=1 QUEUE_SLOTS=2 KEEP_LINES=1 SNOOP_TABLE=1 LINK_RESETS=3 AGENT_RESETS=1 $(FIX_AB) HOME_ACK_SLOT=true))

# Results of every run; a run that did not finish counts as failed
summary:
	@printf '%-28s %-5s %10s %8s  %s\n' run result states seconds outcome
	@status=0; for run in $(MESSAGE_RUNS) $(PIPELINE_RUNS) $(BUILT_RUNS) $(KEEP_RUNS); do \
	  if [ -f $(BUILD)/$$run.result ]; then \
	    IFS='	' read -r name result states seconds outcome < $(BUILD)/$$run.result; \
	  else \
	    name=$$run; result=FAIL; states=-; seconds=-; outcome="no result"; \
	  fi; \
	  printf '%-28s %-5s %10s %8s  %s\n' "$$name" "$$result" "$$states" "$$seconds" "$$outcome"; \
	  [ "$$result" = PASS ] || status=1; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
