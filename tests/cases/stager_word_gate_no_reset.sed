s/^\(    wire        word_test  = \)test_enable | ~reset_n;/\1test_enable;/
