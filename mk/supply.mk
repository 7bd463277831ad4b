# Current in the supply grid from the sign-off's static IR-drop run; included by the Makefile
