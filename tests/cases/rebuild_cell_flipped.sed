# the first logic cell placed N turned to FN, one changed DEF line
0,/^\(    - [^ ]* [^ ]*_ASAP7_75t_[A-Z]* + PLACED ( [0-9]* [0-9]* )\) N ;$/s//\1 FN ;/
