s/^\(flat: func    SS setup worst \)[-0-9.]* ps$/\1-80.00 ps/
