# Lint and bench smoke run at the edges of the accepted client range

CLIENT_SIZES ?= 12 20
CHECK_JOBS ?= 3

.PHONY: check-clients

check-clients:
	CLIENT_SIZES="$(CLIENT_SIZES)" CHECK_JOBS=$(CHECK_JOBS) scripts/check_clients.sh
