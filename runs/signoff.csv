name,figure,value
giewont_cet,power_mw,72.2704
