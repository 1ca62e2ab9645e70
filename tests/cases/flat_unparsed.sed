s/^\(copy_valid\[0\]\toutput\t[-0-9.]*\t\)[-0-9.]*$/\1slack/
