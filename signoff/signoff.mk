# Sign-off and continuous integration

.PHONY: ci signoff-slice signoff-top

ci:
	scripts/run_ci.sh

signoff-slice:
	signoff run signoff/rop_slice.toml -j 8

signoff-top:
	signoff run signoff/jasper_rop.toml -j 8

# Every level from its sources to GDS, each level's sign-off, and the
# project's own checks; takes hours
.PHONY: signoff
signoff:
	scripts/signoff_all.sh
