# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh
