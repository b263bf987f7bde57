# equivalence proofs of the surviving mutants and the lemmas behind their rules
# Each item is a proof and task of tests/formal. Each runs on one thread, but
# the k-induction proofs (m32, lemma) run base case and step side by side.
formal_proofs := m32.prove m32.cover m91.prove m91.cover m92.prove m92.cover m97.prove m97.cover \
  m99.prove m99.cover m112.prove m112.cover rules.m32 rules.c32 rules.m91 rules.c91 rules.m97 rules.c97 \
  lemma.prove lemma.cover

.PHONY: formal formal-fault $(addprefix formal-,$(formal_proofs))

formal: $(addprefix formal-,$(formal_proofs))

$(addprefix formal-,$(formal_proofs)): formal-%:
	tests/formal/run.sh $(BUILD)/formal $(subst .,:,$*)

# without the rule ahead_before_token the proof of mutant 91 must fail, and
# with configuration taken inside an A-scan the lemma must fail
formal-fault:
	tests/formal/run.sh --expect FAIL $(BUILD)/formal-fault m91:fault lemma:fault
