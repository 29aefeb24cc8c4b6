s/"power_mw"/"power_uw"/
