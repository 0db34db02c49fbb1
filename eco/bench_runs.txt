+test=rev2 +window=narrow
