# Tile with an SRAM off the VDD net

# Disconnect the tag SRAM's VDD pin
[[$block findInst u_tag/u_array.u_macro] findITerm VDD] disconnect
