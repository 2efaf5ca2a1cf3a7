# select sel
