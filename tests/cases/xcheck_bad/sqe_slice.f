+define+XCHECK_UNKNOWN_VALID
-f tb/xcheck/sqe_slice.f
