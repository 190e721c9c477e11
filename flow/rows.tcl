# Rows around the macros

# Cut the rows a halo's width from every macro, so that no cell sits against
# an SRAM's pins or supply straps.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
