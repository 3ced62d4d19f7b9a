s/^\(  PIN\|  END\) cfg_inject$/\1 cfg_inject_renamed/
