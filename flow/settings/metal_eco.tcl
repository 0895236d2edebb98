# ==============================================================================
# metal_eco.tcl : spare cell map of the metal ECO
# ==============================================================================

set stage_threads 8

# The map of the change in eco/, written by hand from the patched RTL and the
# base netlist. Each spare cell is listed with its pins and their nets, and
# each base pin that moves is listed with its new net. Both lists stay empty
# while eco/ holds no change, and the stage then writes the base layout out
# unchanged.
#
# A net is given in one of three ways:
#   {pin INSTANCE PIN}  the net on that pin of the base layout
#   {net NAME}          a net of the change, created as eco_NAME
#   {clock REGISTER}    the leaf of REGISTER's tree nearest to the spare
#
# A base net is named by a pin on it, because repair renames the nets that it
# buffers. Cells named _NNNNNN_ come from synthesis and keep their names
# through the layout.

# Spare cell, then its pins and their nets
set eco_spares {}

# Base instance, pin and new net
set eco_rewires {}
