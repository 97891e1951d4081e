# the output register's clock gate leaves out the entry behind, so a word
# waiting there never loads when the pins take the one ahead of it
s/assign front_enable = reset | back_valid_q | in_active;/assign front_enable = reset | in_active;/
