# PLL VIEWS
# The PLL's LEF and Liberty views are committed with their generator. This
# target builds them again into build/pll, and sign-off holds the committed
# files equal to that build. The generator writes beside itself, so a copy
# of it runs in the build folder.
PLL_VIEW_DIR = build/pll
PLL_VIEW_GENERATOR = views/make_pll_views.py
PLL_VIEWS = abf_pll.lef $(foreach corner,$(VIEW_CORNERS),abf_pll_$(corner).lib)

.PHONY: pll-views

pll-views:
	rm -rf $(PLL_VIEW_DIR)
	mkdir -p $(PLL_VIEW_DIR)
	cp $(PLL_VIEW_GENERATOR) $(PLL_VIEW_DIR)/
	python3 $(PLL_VIEW_DIR)/$(notdir $(PLL_VIEW_GENERATOR))
	ls $(addprefix $(PLL_VIEW_DIR)/,$(PLL_VIEWS)) > /dev/null
