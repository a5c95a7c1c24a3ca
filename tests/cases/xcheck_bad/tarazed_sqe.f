+define+XCHECK_UNKNOWN_VALID
-f tb/xcheck/tarazed_sqe.f
