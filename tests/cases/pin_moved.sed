# m_axi_wready one pin pitch (two M5 tracks) east, onto m_axi_wlast's place
/^    - m_axi_wready + NET/,/;$/s/+ PLACED ( 95580 42 ) N ;/+ PLACED ( 95676 42 ) N ;/
