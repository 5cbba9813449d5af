# Content stamps: a stage reruns when the content of its inputs or the
# values of its settings change, never for a newer date alone.
# $(call stamp,FILES,VALUES) rewrites the target only on a change.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(strip $(2))'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef
