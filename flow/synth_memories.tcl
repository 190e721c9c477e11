# Memories as registers

# Map the RTL's small arrays to registers word by word before synthesis.
# The stock memory pass merges words into wide ones, so that four 16-bit
# words of pair_power came out as pair_power[0][0..31] and pair_power[1][*],
# and the netlist's registers lost the RTL's element names.
yosys proc
yosys opt_clean
yosys memory -nowiden -nordff
