include $(dir $(DESIGN_CONFIG))config.mk

# COMPACT OUTLINE
# The derivative of specification section 17. Its core is sized from the cell area at 65%
# utilization, cells and macros over the core, with the standard outline's aspect ratio, and the
# bands, pins, macro places, grid and spares follow from that core as they do in the standard one.
export GME_OUTLINE = compact
export GME_UTILIZATION = 0.65
export GME_CORE_SIZE =
