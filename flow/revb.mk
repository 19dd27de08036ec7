.PHONY: eco_revb
