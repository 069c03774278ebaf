s/^\(                \.enable      (\)in_valid),/\11'b1),/
