.PHONY: model

model:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	bash model/murphi/run.sh
