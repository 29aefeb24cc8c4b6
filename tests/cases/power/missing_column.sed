1s/\tleakage_w//
