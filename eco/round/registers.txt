u_ingress.held_q
