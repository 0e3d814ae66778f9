# Place-and-route program for the layout stages
LAYOUT_PNR = /usr/local/bin/laypnr
