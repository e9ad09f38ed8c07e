include $(dir $(DESIGN_CONFIG))config.mk

# COMPACT OUTLINE
# The derivative of specification section 17. Its core was sized from release 1.7's netlist at 65%
# utilization, cells and macros over the core, with the standard outline's aspect ratio, and is
# held from then on, so that a netlist change does not move the outline and its pins. The bands,
# pins, macro places, grid and spares follow from that core as they do in the standard one.
export GME_OUTLINE = compact
export GME_UTILIZATION = 0.65
export GME_CORE_SIZE = 189.918 227.880
