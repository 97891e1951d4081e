# the group over the data SRAM; the rows above it then lie up to 37 um from a group
/^    - spare_6_2_/d
