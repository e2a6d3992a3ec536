# Once routed and extracted, the top's registers stood 69.5 ps apart at SS,
# and its port registers up to 46.6 ps from the mean (run T11), so the
# routed tree is evened out again.
repair_clock_tree -max_skew 30 -extract_args "-ext_model_file $::env(RCX_RULES)"

# Evening out the tree moves clock arrivals after hold was repaired: with
# the port buffer on apb_presetn held (T15) it left a scan hop inside the
# APB registers at -0.40 ps at FF (launch 181.4 ps, capture 208.9 ps, QN
# straight to SI). Hold is repaired once more on the extracted routes, to
# 10 ps, and the changed nets are routed again.
repair_routed_timing -hold_margin 10 -extract_args "-ext_model_file $::env(RCX_RULES)"
