# PLL views rebuilt from their generator, for the sign-off runs to compare with the committed ones

PLL_VIEWS_BUILD := $(BUILD)/pll_views

.PHONY: pll-views
pll-views:
	@rm -rf $(PLL_VIEWS_BUILD)
	python3 views/make_pll_views.py --out $(PLL_VIEWS_BUILD)
