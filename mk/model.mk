# Protocol models, checked with rumur outside CI

MODEL_CHECK := model/check_model.sh
MESSAGES := model/xmv_messages.m
XLATE_PIPE := model/xmv_xlate_pipe.m

.PHONY: model model-mutants

model:
	$(MODEL_CHECK) messages_control $(MESSAGES) pass
	$(MODEL_CHECK) messages_data $(MESSAGES) pass CHECK_DATA=true BEATS=1
	$(MODEL_CHECK) xlate_pipe $(XLATE_PIPE) pass

# Every check of the models must catch a broken design rule. Each line breaks
# one rule and names the error that must come first. The message model's
# variants 19 and 20 are alternative designs that must pass.
model-mutants:
	$(MODEL_CHECK) messages_mutant1 $(MESSAGES) "slot allocated ahead of an older operation" MUTANT=1
	$(MODEL_CHECK) messages_mutant2 $(MESSAGES) "operation not executed after an exception has fetched a line" MUTANT=2
	$(MODEL_CHECK) messages_mutant3 $(MESSAGES) "fabric beat that no slot expects" MUTANT=3
	$(MODEL_CHECK) messages_mutant4 $(MESSAGES) "completion before its last store beat is accepted" MUTANT=4
	$(MODEL_CHECK) messages_mutant5 $(MESSAGES) "exception reported ahead of a higher-ranked page" MUTANT=5
	$(MODEL_CHECK) messages_mutant6 $(MESSAGES) "deadlock" MUTANT=6 CHECK_DATA=true BEATS=1
	$(MODEL_CHECK) messages_mutant7 $(MESSAGES) "completion out of order" MUTANT=7
	$(MODEL_CHECK) messages_mutant8 $(MESSAGES) "fetch accepted while an older store to its line is pending" MUTANT=8
	$(MODEL_CHECK) messages_mutant9 $(MESSAGES) "operation executed after an older exception" MUTANT=9
	$(MODEL_CHECK) messages_mutant10 $(MESSAGES) "memory matches in-order execution" MUTANT=10 CHECK_DATA=true BEATS=1
	$(MODEL_CHECK) messages_mutant11 $(MESSAGES) "operation not executed after an exception has fetched a line" MUTANT=11
	$(MODEL_CHECK) messages_mutant12 $(MESSAGES) "walk response that no lookup waits for" MUTANT=12
	$(MODEL_CHECK) messages_mutant13 $(MESSAGES) "fetch before its pages have passed their checks" MUTANT=13
	$(MODEL_CHECK) messages_mutant14 $(MESSAGES) "store before its pages have passed their checks" MUTANT=14
	$(MODEL_CHECK) messages_mutant15 $(MESSAGES) "store beat ahead of an older operation" MUTANT=15
	$(MODEL_CHECK) messages_mutant16 $(MESSAGES) "operation not executed without an older exception" MUTANT=16
	$(MODEL_CHECK) messages_mutant17 $(MESSAGES) "slot allocated while beats of its last line are outstanding" MUTANT=17
	$(MODEL_CHECK) messages_mutant18 $(MESSAGES) "slots and lines agree on ownership" MUTANT=18
	$(MODEL_CHECK) messages_variant19 $(MESSAGES) pass MUTANT=19
	$(MODEL_CHECK) messages_variant20 $(MESSAGES) pass MUTANT=20
	$(MODEL_CHECK) xlate_pipe_mutant1 $(XLATE_PIPE) "second walk of the destination unit" MUTANT=1
	$(MODEL_CHECK) xlate_pipe_mutant2 $(XLATE_PIPE) "fault answer not used by the replay of its page" MUTANT=2
	$(MODEL_CHECK) xlate_pipe_mutant3 $(XLATE_PIPE) "refill way taken from LRU bits that a hit is still changing" MUTANT=3
	$(MODEL_CHECK) xlate_pipe_mutant4 $(XLATE_PIPE) "lookup read and a write on the same macro in one cycle" MUTANT=4
	$(MODEL_CHECK) xlate_pipe_mutant5 $(XLATE_PIPE) "fault answer not used by the replay of its page" MUTANT=5
	$(MODEL_CHECK) xlate_pipe_mutant6 $(XLATE_PIPE) "refill way taken from LRU bits that a hit is still changing" MUTANT=6
	$(MODEL_CHECK) xlate_pipe_mutant7 $(XLATE_PIPE) "fault answer used by the lookup of another page" MUTANT=7
	$(MODEL_CHECK) xlate_pipe_mutant8 $(XLATE_PIPE) "fault answer not used by the replay of its page" MUTANT=8
	$(MODEL_CHECK) xlate_pipe_mutant9 $(XLATE_PIPE) "lookup read an entry not written since reset" MUTANT=9
	$(MODEL_CHECK) xlate_pipe_mutant10 $(XLATE_PIPE) "lookups drain" MUTANT=10
	$(MODEL_CHECK) xlate_pipe_mutant11 $(XLATE_PIPE) "walk answer from before the last sweep written into the cache" MUTANT=11
	$(MODEL_CHECK) xlate_pipe_mutant12 $(XLATE_PIPE) "decision for an entry that holds no undecided operation" MUTANT=12
	$(MODEL_CHECK) xlate_pipe_mutant13 $(XLATE_PIPE) "lookup returned a translation from before the last sweep" MUTANT=13
	$(MODEL_CHECK) xlate_pipe_mutant14 $(XLATE_PIPE) "no key in two ways of a set" MUTANT=14
