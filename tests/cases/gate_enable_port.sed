# the R register's clock gate takes m_axi_rvalid on its enable in place of
# the count of open reads
/u_axi_master\/u_r_gate\/u_icg /,/);/s/\.ENA([^)]*)/.ENA(m_axi_rvalid)/
