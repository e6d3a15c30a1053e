# revision A: the base layout, built from the checkout
