# check, endpoint pattern and reason, for a loss whose cause the comparison cannot show
