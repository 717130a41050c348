# Checks of every landing (the README's test command is make ci)

.PHONY: ci
ci:
	bash scripts/ci.sh
