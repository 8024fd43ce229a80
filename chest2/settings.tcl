# Layout settings of chest2 that differ from the released levels
