# turns the tag SRAM from east-facing (FN, mirrored) to west-facing (N) in a placed DEF
/u_tec\\\/u_tag_ram\\\/u_mem fakeram_256x128/s/) FN ;$/) N ;/
