# RELEASE 2.0 UNCHANGED
# Release 2.0's synthesized netlists against R12's copies, register by
# register. The top's netlist holds the lane as a cell, read from the lane's
# slow timing view. The self-test plants one changed gate in a copy of the
# lane's netlist and must see a difference.
RELEASE2_DIR := $(PROJECT_ROOT)/tests/release_2_0
RELEASE2_EQUIV := $(PROJECT_ROOT)/build/release2_equiv
RELEASE2_SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
# The SRAM wrapper picks its macro in a generate block since release 3.0, so
# R12's u_sram.u_macro is now u_sram.g_macro.u_macro. The checker pairs
# macros by name, so R12's copy is renamed before the comparison.
RELEASE2_RENAME := s/\.u_sram\.u_macro /.u_sram.g_macro.u_macro /

.PHONY: release2-equiv release2-equiv-selftest product-diff product-diff-selftest product-diff-update

release2-equiv: $(PROJECT_ROOT)/build/lane/synth/cfr_lane.v $(PROJECT_ROOT)/build/top/synth/cfr_top.v
	$(call compare_netlists,cfr_lane,$(RELEASE2_DIR)/cfr_lane.v.gz,$(PROJECT_ROOT)/build/lane/synth/cfr_lane.v,$\
	  $(RELEASE2_EQUIV)/lane,clk,$(RELEASE2_SRAM_LIB),$(RELEASE2_RENAME))
	$(call compare_netlists,cfr_top,$(RELEASE2_DIR)/cfr_top.v.gz,$(PROJECT_ROOT)/build/top/synth/cfr_top.v,$\
	  $(RELEASE2_EQUIV)/top,clk apb_pclk,$(PROJECT_ROOT)/build/lane/views/cfr_lane_slow.lib)

release2-equiv-selftest: $(PROJECT_ROOT)/build/lane/synth/cfr_lane.v
	mkdir -p $(RELEASE2_EQUIV)/broken
	sed '0,/^\( *\)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /' $< > $(RELEASE2_EQUIV)/broken/cfr_lane.v
	! cmp -s $< $(RELEASE2_EQUIV)/broken/cfr_lane.v
	status=0; $(call compare_netlists,cfr_lane,$(RELEASE2_DIR)/cfr_lane.v.gz,$(RELEASE2_EQUIV)/broken/cfr_lane.v,$\
	  $(RELEASE2_EQUIV)/broken/check,clk,$(RELEASE2_SRAM_LIB),$(RELEASE2_RENAME)) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "FAIL  the broken copy ended with status $$status"; exit 1; fi; \
	  echo "PASS  the broken copy was found different"

# PRODUCT MODULES
# cfr_lane_parity and cfr_top_parity are release 2.0's modules with the
# parity lines added. The lines that differ are kept in tests/products, so
# that a change made to one product's module and not the other's stops here.
# make product-diff-update writes them again after a deliberate change.
PRODUCT_PAIRS := cfr_lane:cfr_lane_parity cfr_top:cfr_top_parity
product_lines = diff -U0 $(PROJECT_ROOT)/rtl/$(1).sv $(PROJECT_ROOT)/rtl/$(2).sv | grep -E '^[-+]' | grep -vE '^(---|\+\+\+) '

product-diff:
	@status=0; for pair in $(PRODUCT_PAIRS); do \
	  base=$${pair%%:*}; product=$${pair##*:}; \
	  $(call product_lines,$$base,$$product) > $(PROJECT_ROOT)/build/$$product.lines; \
	  if cmp -s $(PROJECT_ROOT)/build/$$product.lines $(PROJECT_ROOT)/tests/products/$$product.lines; then \
	    echo "PASS  $$product differs from $$base only by its own lines"; \
	  else \
	    echo "FAIL  $$product and $$base differ by other lines:"; \
	    diff $(PROJECT_ROOT)/tests/products/$$product.lines $(PROJECT_ROOT)/build/$$product.lines; status=1; \
	  fi; \
	done; exit $$status

product-diff-selftest:
	mkdir -p $(PROJECT_ROOT)/build/product_diff/rtl
	cp $(PROJECT_ROOT)/rtl/cfr_lane.sv $(PROJECT_ROOT)/rtl/cfr_top.sv $(PROJECT_ROOT)/build/product_diff/rtl/
	sed 's/LOOP_CYCLES-1\]/LOOP_CYCLES-2]/' $(PROJECT_ROOT)/rtl/cfr_top_parity.sv > $(PROJECT_ROOT)/build/product_diff/rtl/cfr_top_parity.sv
	cp $(PROJECT_ROOT)/rtl/cfr_lane_parity.sv $(PROJECT_ROOT)/build/product_diff/rtl/
	mkdir -p $(PROJECT_ROOT)/build/product_diff/build $(PROJECT_ROOT)/build/product_diff/tests
	ln -sfn $(PROJECT_ROOT)/tests/products $(PROJECT_ROOT)/build/product_diff/tests/products
	if $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/release.mk PROJECT_ROOT=$(PROJECT_ROOT)/build/product_diff product-diff; then \
	  echo "FAIL  a change made to one product alone passed"; exit 1; fi
	@echo "PASS  a change made to one product alone was found"

product-diff-update:
	for pair in $(PRODUCT_PAIRS); do \
	  $(call product_lines,$${pair%%:*},$${pair##*:}) > $(PROJECT_ROOT)/tests/products/$${pair##*:}.lines; done
