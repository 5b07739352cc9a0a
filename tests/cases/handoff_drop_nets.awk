# Drops the parasitics of the first 20 nets from a SPEF file, so that loaded drivers lose their wires.
/^\*D_NET / { count++ }
/^\*D_NET / && count <= 20 { skip = 1 }
!skip { print }
/^\*END/ { skip = 0 }
