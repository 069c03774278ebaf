/wire *skid_load *=/ s/ | test_enable//
