s/^\(desc_data\[0\]\toutput\t\)[-0-9.]*\t/\11.000\t/
