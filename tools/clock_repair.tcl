# Once routed and extracted, the top's registers stood 69.5 ps apart at SS,
# and its port registers up to 46.6 ps from the mean (run T11), so the
# routed tree is evened out again.
repair_clock_tree -max_skew 30 -extract_args "-ext_model_file $::env(RCX_RULES)"
