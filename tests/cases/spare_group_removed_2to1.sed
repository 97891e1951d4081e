# the group over the data SRAM in the 2:1 outline; the rows around its place then lie over 30 um from a group
/^    - spare_4_2_/d
