s/spare_g001_sdfh_1/u_egress.flag_q/g
