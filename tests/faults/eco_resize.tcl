# Planted base-layer change for the metal revision

# deliberate test bug: one cell of release 1.0 takes its twin of another threshold flavour, which changes
# the implant masks, so sign-off's frozen check must refuse the layout on base_layers
set planted [[ord::get_db_block] findInst _127620_]
$planted swapMaster [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
puts "eco: planted [$planted getName] as [[$planted getMaster] getName]"
