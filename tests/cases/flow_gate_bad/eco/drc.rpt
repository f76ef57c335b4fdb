violation type: Metal Spacing
	srcs: net:n1 net:VDD
	bbox = (1.0000, 0.2000) - (1.0240, 0.2520) on Layer M5
