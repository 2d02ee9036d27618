s#& ~partner_in_flight & ~partner_carried;#\& ~partner_in_flight;#
