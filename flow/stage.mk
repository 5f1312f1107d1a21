# Flow stages that rerun on the content of their inputs

.PHONY: FORCE
FORCE:

# $(call stage_settings,CONFIG,HEADINGS,SECTION)
# One section of a settings file, from its heading to the next heading.
stage_settings = awk -v want='$(subst _, ,$(3))' '/^\# ($(2))$$$$/ {on = ($$$$0 == "\# " want)} on' $(1)

# $(call flow_stage,KEYS,CONFIG,HEADINGS,TARGET,NAME,PREVIOUS,FILES,SECTIONS,RESULT,COMMANDS)
# NAME.key hashes the FILES, the SECTIONS of CONFIG and the result hash of
# every PREVIOUS stage, and NAME.hash hashes the RESULT. Each is rewritten
# only when its content changes, so a stage whose result comes out the same
# does not rerun the stages after it. A stage whose result is missing runs
# again. A missing input, or a result that the commands did not write, stops
# the stage, so that no key or hash is written without it.
define flow_stage
$(1)/$(5).key: FORCE | $(foreach previous,$(6),$(1)/$(previous).done)
	@mkdir -p $$(@D)
	@for input in $(7) $(2); do test -f $$$$input || { echo "$(5): missing $$$$input"; exit 1; }; done
	@{ cat $(7) $(foreach previous,$(6),$(1)/$(previous).hash) /dev/null; $(foreach section,$(8),$(call stage_settings,$(2),$(3),$(section));) } \
	  | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
	@for result in $(9); do test -e $$$$result || touch $$@; done

$(1)/$(5).done: $(1)/$(5).key
	$(10)
	@sha256sum $(9) > $(1)/$(5).sums
	@cut -c1-64 $(1)/$(5).sums > $(1)/$(5).hash.new && rm $(1)/$(5).sums
	@cmp -s $(1)/$(5).hash.new $(1)/$(5).hash && rm $(1)/$(5).hash.new \
	  || mv $(1)/$(5).hash.new $(1)/$(5).hash
	@touch $$@

.PHONY: $(4)
$(4): $(1)/$(5).done
endef
