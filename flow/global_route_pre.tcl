# repair effort at global route
# Every repair step here reroutes the nets it touches and takes seconds, so only the worst share of the
# violating endpoints is repaired at this stage.
set ::env(TNS_END_PERCENT) $::env(GRT_TNS_END_PERCENT)
