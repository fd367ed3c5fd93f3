5216e38fb478981df1b56359517526a53412a040c2c87ad07afff058683143b6  kumasi_tsq.def
