# m_axi_wready one pin pitch (two M5 tracks) east, onto m_axi_wlast's place, in the 2:1 outline
/^    - m_axi_wready + NET/,/;$/s/+ PLACED ( 79356 42 ) N ;/+ PLACED ( 79452 42 ) N ;/
