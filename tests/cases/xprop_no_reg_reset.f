+skip_reset=reg
