# Base level of ssw at 137.5 MHz: every setting as in defaults.mk
