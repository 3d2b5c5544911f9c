# SEALED AND FILLED LAYOUT
# The kit's seal ring goes around the die and the fill into the top cell of the flow's
# GDS. Sign-off reads the result. The layout is built again when the flow's GDS or these
# scripts change in content, not in date alone.
PYTHON_EXE ?= python3
GDS_THREADS ?= 4
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# Kit cells whose outline takes no fill on the layers that they draw, and bond pads, under
# which no fill goes at all. The rake is not among them: its own wiring is kept clear like
# the top's.
GDS_BLOCKS := sg13g2_IOPad*,sg13g2_Filler*,sg13g2_Corner,RM_IHPSG13_*
GDS_SOLID := bondpad_*

seal_ring = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) \
  klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py

# $(call seal_fill_rules,stamp of the finished layout,flow results,output folder)
define seal_fill_rules
$(3)/inputs.sum: $(1) scripts/seal_fill.py scripts/gds.mk FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2)/6_final.gds $(2)/6_final.def scripts/seal_fill.py scripts/gds.mk | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# The kit's script takes its width along y and its height along x.
$(3)/yser_fld.gds: $(3)/inputs.sum
	read left bottom width height < <(awk '/^UNITS DISTANCE MICRONS/ { unit = $$$$4 } \
	  /^DIEAREA/ { printf "%.3f %.3f %.3f %.3f\n", $$$$3 / unit, $$$$4 / unit, ($$$$7 - $$$$3) / unit, ($$$$8 - $$$$4) / unit }' \
	  $(2)/6_final.def); \
	$$(seal_ring) -rd width=$$$$height -rd height=$$$$width -rd offset_x=$$$$left -rd offset_y=$$$$bottom \
	  -rd output=$$(abspath $$(@D))/sealring.gds > $$(@D)/sealring.log 2>&1 \
	  || { tail -20 $$(@D)/sealring.log; exit 1; }
	/usr/bin/time -f 'seal_fill: %e s, %M KB' $$(PYTHON_EXE) scripts/seal_fill.py --input $(2)/6_final.gds \
	  --seal $$(@D)/sealring.gds --output $$@.new --top yser_fld --blocks '$$(GDS_BLOCKS)' --solid '$$(GDS_SOLID)' --threads $$(GDS_THREADS) \
	  > $$(@D)/seal_fill.log 2>&1 || { tail -20 $$(@D)/seal_fill.log; exit 1; }
	@tail -12 $$(@D)/seal_fill.log
	mv $$@.new $$@
endef

GDS_DIR := $(BUILD)/yser_fld/gds
$(eval $(call seal_fill_rules,$(BUILD)/yser_fld/stamp/final.done,$(BUILD)/yser_fld/results/ihp-sg13g2/yser_fld/base,$(GDS_DIR)))

.PHONY: gds-yser_fld
gds-yser_fld: $(GDS_DIR)/yser_fld.gds

# The fill's density is judged by the sign-off command's drc, which runs the kit's density
# rules on this layout ([decks] density in the top's sign-off configuration).
